# Top level rules

LEVELS += lcr_top

# slice views for the top
# The views come from the final slice database, so that they carry the
# routed clock latency that the top's tree is balanced to.
lcr_slice_ABSTRACT_DB ?= $(BUILD)/lcr_slice/6_final.odb
SLICE_VIEWS := $(BUILD)/lcr_top/slice_views
SLICE_VIEW_SDC := constraints/lcr_slice_func.sdc
SLICE_MACROS := $(foreach macro,$(lcr_slice_MACROS),$(LEF_DIR)/$(macro).lef)
SLICE_MACRO_LIBS := $(foreach macro,$(lcr_slice_MACROS),$(LIB_DIR)/$(macro).lib)
SLICE_VIEW_INPUTS := $(lcr_slice_ABSTRACT_DB) flow/lcr_top/abstract.tcl flow/common/cut_resistance.tcl $(EXTRACT_SCRIPTS) \
  $(sort $(wildcard constraints/lcr_slice_*.sdc))
SLICE_VIEW_ENV = $(KIT_ENV) \
  FLOW_DIR=flow \
  RC_RULES='$(RC_RULES)' \
  $(EXTRACT_ENV) \
  MACRO_LEFS='$(SLICE_MACROS)' \
  MACRO_LIBS='$(SLICE_MACRO_LIBS)' \
  SLICE_DB='$(lcr_slice_ABSTRACT_DB)' \
  VIEW_SDC='$(SLICE_VIEW_SDC)' \
  VIEW_DIR='$(SLICE_VIEWS)'

# One session per corner
$(SLICE_VIEWS)/lcr_slice.lef $(SLICE_VIEWS)/lcr_slice_slow.lib &: $(SLICE_VIEW_INPUTS)
	@echo "slice views, slow corner"
	@mkdir -p $(SLICE_VIEWS)
	env $(SLICE_VIEW_ENV) VIEW_CORNER=slow VIEW_LIBS='$(SLOW_LIBS)' THREADS=$(THREADS) \
	  $(PNR_RUN) flow/lcr_top/abstract.tcl 2>&1 | tee $(SLICE_VIEWS)/slow.log

$(SLICE_VIEWS)/lcr_slice_typical.lib: $(SLICE_VIEW_INPUTS)
	@echo "slice views, typical corner"
	@mkdir -p $(SLICE_VIEWS)
	env $(SLICE_VIEW_ENV) VIEW_CORNER=typical VIEW_LIBS='$(TYPICAL_LIBS)' THREADS=$(THREADS) \
	  $(PNR_RUN) flow/lcr_top/abstract.tcl 2>&1 | tee $(SLICE_VIEWS)/typical.log

$(SLICE_VIEWS)/lcr_slice_fast.lib: $(SLICE_VIEW_INPUTS)
	@echo "slice views, fast corner"
	@mkdir -p $(SLICE_VIEWS)
	env $(SLICE_VIEW_ENV) VIEW_CORNER=fast VIEW_LIBS='$(FAST_LIBS)' THREADS=$(THREADS) \
	  $(PNR_RUN) flow/lcr_top/abstract.tcl 2>&1 | tee $(SLICE_VIEWS)/fast.log

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/lcr_slice.lef $(SLICE_VIEWS)/lcr_slice_slow.lib $(SLICE_VIEWS)/lcr_slice_typical.lib $(SLICE_VIEWS)/lcr_slice_fast.lib

# top settings
lcr_top_RTL := rtl/lcr_pkg.sv $(filter-out rtl/lcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
lcr_top_BLACKBOXES := lcr_slice
lcr_top_MACROS := lcr_slice
lcr_top_MACRO_LEFS := $(SLICE_VIEWS)/lcr_slice.lef
lcr_top_MACRO_LIBS := $(SLICE_VIEWS)/lcr_slice_slow.lib
lcr_top_MACRO_FAST_LIBS := $(SLICE_VIEWS)/lcr_slice_fast.lib
lcr_top_VIEW_FILES := $(SLICE_VIEWS)/lcr_slice.lef $(SLICE_VIEWS)/lcr_slice_slow.lib $(SLICE_VIEWS)/lcr_slice_fast.lib
lcr_top_GDS_FILES := $(BUILD)/lcr_slice/6_final.gds
lcr_top_SDC := constraints/lcr_top_func.sdc
lcr_top_SDC_FILES := constraints/lcr_top_func.sdc constraints/lcr_top_shift.sdc
lcr_top_LATE_SDC := constraints/lcr_top_flow.sdc
lcr_top_ECO_SDC := constraints/lcr_top_eco.sdc

# floorplan, scan and placement
lcr_top_SETTINGS := \
  EDGE_BAND=5 \
  BAND_STRAP_OFFSET=1.125 \
  BAND_STRAP_SPACING=1.616 \
  BAND_VIA_PITCH=5.4 \
  NORTH_BAND=14 \
  SOUTH_BAND=10 \
  SPINE_WIDTH=40 \
  SLICE_CHANNEL=8 \
  SLICE_HALO=0.5 \
  ISSUE_SPAN=70 \
  TAP_DISTANCE=25 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M7 \
  SCAN_SKIP=*_sync.stage1* \
  SCAN_GROUPS=clk:68-71,ring_clk:72 \
  PLACE_DENSITY=0.60

# clock tree, hold repair and routing
# The slices' clock pins leave the register tree before it is built and get
# a trunk of their own from a root beside the clk port (SLICE_TRUNK). A chain
# of buffers in front of the register tree (at most REGISTER_DELAY_MAX) holds
# the spine's registers back to the pins' arrival plus MACRO_DELAY_LEAD, and
# buffers in front of each pin, of the sizes in MACRO_DELAY_BUFFERS, bring it
# to that lead. The lead is 255 ps, 15 ps less than the slice's own mean
# insertion at SS (270.1 ps in slice-f5), so that the slices' registers come
# 15 ps after the spine's: at 270 ps the traversal inputs missed setup by
# 10.8 to 11.8 ps at SS in top-f15 with 8.1 ps or more of hold slack at FF
# left, while the traversal outputs kept 66.8 ps and the hit returns 39.1 ps. Built with the registers, the pins came 263 to 267 ps from the port
# and the spine's registers 547 ps in top-f10, whose routed repair left
# 16,260 hold buffers (15.5% of cell area), mostly on traversal inputs, from
# 5% of variation over both depths. With the trunk they came 218 and 498 ps,
# and top-f11 kept 4,918 hold buffers (6.3%).
# Hold repair aims at 1 ps (HOLD_MARGIN), and the hold trim keeps 4 ps and
# runs again after the repair, twice at most (HOLD_RETRIM). Until top-f21 the
# trim kept 6 ps and the traversal inputs were repaired against a minimum
# 2.5 ps earlier than the budget's, because the flow's own extraction read
# those inputs' hold up to 8 ps better than sign-off's. With both reading
# sign-off's parasitics, top-f21 kept +1.7 ps of hold at FF and missed setup
# at SS by 0.8 ps on the same inputs in sign-off.
# Detailed routing can move the register mean against the block clock pins:
# in top-f25 the lead grew from 255 ps at the tree to 274 ps, and the top
# missed setup by 14 ps. The routed repair gives a pin more than
# CLOCK_LEAD_TOLERANCE ahead of its lead one more delay buffer.
lcr_top_LATE_SETTINGS := \
  MIN_CLOCK_LAYER=M5 \
  CLOCK_WIRE_LAYER=M5 \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_BUFFERS=BUFx8_ASAP7_75t_L,BUFx12f_ASAP7_75t_L \
  CTS_MAX_SKEW=30 \
  CTS_CLUSTER_SIZE=24 \
  CTS_CLUSTER_DIAMETER=15 \
  MACRO_DELAY_PINS=clk \
  MACRO_DELAY_BUFFERS=BUFx2_ASAP7_75t_L,BUFx3_ASAP7_75t_L,BUFx4f_ASAP7_75t_L,BUFx6f_ASAP7_75t_L,BUFx8_ASAP7_75t_L,BUFx12f_ASAP7_75t_L \
  MACRO_DELAY_LEAD=255 \
  MACRO_DELAY_MAX=4 \
  CLOCK_LEAD_TOLERANCE=5 \
  SLICE_TRUNK=1 \
  REGISTER_DELAY_MAX=12 \
  REGISTER_DELAY_EXTRA=15 \
  HOLD_MARGIN=1 \
  HOLD_CELLS=HB1xp67_ASAP7_75t_L,HB2xp67_ASAP7_75t_L,HB3xp67_ASAP7_75t_L,HB4xp67_ASAP7_75t_L \
  HOLD_BUFFER_NAMES=hold* \
  HOLD_TRIM_MARGIN=4 \
  HOLD_RETRIM=2 \
  ROUTING_ADJUSTMENT=0.25

# The top needs the slice views before synthesis and the floorplan
# The synthesis stamp hashes every view, so all are built before it.
$(BUILD)/lcr_top/1_synth.stamp: $(lcr_top_VIEW_FILES)
$(BUILD)/lcr_top/2_floorplan.stamp: $(SLICE_VIEWS)/lcr_slice.lef $(SLICE_VIEWS)/lcr_slice_typical.lib $(SLICE_VIEWS)/lcr_slice_fast.lib

# floorplan and scan checks
# The bad case must fail with the named fault, so that the check is seen to
# catch it.
FLOORPLAN_CHECK = $(PNR_RUN) tests/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-lcr_slice check-floorplan-lcr_top check-floorplan-bad
check-floorplan: check-floorplan-lcr_slice check-floorplan-lcr_top check-floorplan-bad

check-floorplan-lcr_slice check-floorplan-lcr_top: check-floorplan-%: $(BUILD)/%/3_place.odb
	env $($*_ENV) CHECK_DB='$<' $(FLOORPLAN_CHECK)

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@echo "floorplan check on tests/cases/bad_orientation, which must fail"
	@if env $(lcr_top_ENV) CHECK_DEF=tests/cases/bad_orientation.def CHECK_LEFS=tests/cases/bad_orientation.lef \
	    $(FLOORPLAN_CHECK) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "FAIL: the bad case passed"; exit 1; \
	elif grep -q 'FAIL.*u_slice_sw.*orientation' $(BUILD)/check_floorplan_bad.log; then \
	  grep FAIL $(BUILD)/check_floorplan_bad.log; echo "PASS: the bad case failed as expected"; \
	else \
	  cat $(BUILD)/check_floorplan_bad.log; echo "FAIL: the bad case failed for another reason"; exit 1; \
	fi

# targets that sign-off does not measure, on a stage's database
# The top judges the unit's hold-buffer share from the slice's figures.
TARGET_STAGE ?= 3_place
SLICE_FIGURES = $(BUILD)/lcr_slice/$(TARGET_STAGE)_targets.txt
.PHONY: check-targets check-targets-lcr_slice check-targets-lcr_top check-targets-bad
check-targets: check-targets-lcr_slice check-targets-lcr_top
check-targets-lcr_slice:
	@rm -f $(SLICE_FIGURES)
	@env $(lcr_slice_ENV) HOLD_BUFFER_NAMES='hold*' CHECK_DB='$(BUILD)/lcr_slice/$(TARGET_STAGE).odb' \
	  CHECK_FIGURES_OUT='$(SLICE_FIGURES)' $(PNR_RUN) tests/check_targets.tcl

check-targets-lcr_top: check-targets-lcr_slice
	@env $(lcr_top_ENV) HOLD_BUFFER_NAMES='hold*' CHECK_DB='$(BUILD)/lcr_top/$(TARGET_STAGE).odb' \
	  CHECK_SLICE_FIGURES='$(SLICE_FIGURES)' $(PNR_RUN) tests/check_targets.tcl

# The bad case gives the top a slice with twice the hold buffers of the
# final slice, which puts the unit over its limit.
check-targets-bad: check-targets-lcr_slice
	@mkdir -p $(BUILD)/targets_bad
	@awk '$$1 == "hold_area_um2" {$$2 = $$2 * 2} {print}' $(SLICE_FIGURES) > $(BUILD)/targets_bad/slice_targets.txt
	@if env $(lcr_top_ENV) HOLD_BUFFER_NAMES='hold*' CHECK_DB='$(BUILD)/lcr_top/$(TARGET_STAGE).odb' \
	    CHECK_SLICE_FIGURES='$(BUILD)/targets_bad/slice_targets.txt' $(PNR_RUN) tests/check_targets.tcl \
	    > $(BUILD)/targets_bad/check.log 2>&1; then \
	  grep -E '^(FIGURE|PASS|FAIL)' $(BUILD)/targets_bad/check.log; echo "check-targets-bad: the doubled slice passed"; exit 1; \
	elif grep -q '^FAIL  unit_hold_buffers' $(BUILD)/targets_bad/check.log; then \
	  grep '^FAIL  unit_hold_buffers' $(BUILD)/targets_bad/check.log; echo "check-targets-bad: the doubled slice failed, as it must"; \
	else grep -E '^(FAIL|Error)' $(BUILD)/targets_bad/check.log; echo "check-targets-bad: failed for another reason"; exit 1; fi

# routed checks
# Router violations after the last detailed route fail, and so does a
# negative slack without a pending row. The bad case must fail.
ROUTED_BAD := $(BUILD)/routed_bad
.PHONY: check-routed check-routed-bad
check-routed:
	@failed=0; for level in $(LEVELS); do \
	  $(PYTHON_EXE) tests/check_routed.py $$level --build $(BUILD) || failed=1; \
	done; [ $$failed -eq 0 ]

check-routed-bad:
	@rm -rf $(ROUTED_BAD) && mkdir -p $(ROUTED_BAD)/lcr_bad
	@printf 'violation type: Short\n    srcs: net:n1 net:n2\n' > $(ROUTED_BAD)/lcr_bad/5_eco_last_drc.rpt
	@printf 'setup_ps -5.0\nhold_ps 2.0\n' > $(ROUTED_BAD)/lcr_bad/6_final_slack.txt
	@if $(PYTHON_EXE) tests/check_routed.py lcr_bad --build $(ROUTED_BAD); then \
	  echo "check-routed-bad: a router violation and an unlisted negative slack passed"; exit 1; \
	else echo "check-routed-bad: the bad level failed, as it must"; fi

# constraint gaps of each level's final layout in both modes
# Each mode is read in a session of its own, since constraints read later
# add to those already read. This stands in for the sign-off audit of the top's constraints, which did
# not finish within its time-out. The bad case drops one input delay.
lcr_slice_ASYNC_PORTS := rst_n ring_rst_n slice_id[0] slice_id[1]
lcr_top_ASYNC_PORTS := rst_n ring_rst_n
CONSTRAINT_CHECK_ENV = FLOW_DIR=flow
lcr_slice_CHECK_VIEWS = MACRO_LEFS='$(lcr_slice_MACRO_LEFS)' MACRO_LIBS='$(lcr_slice_MACRO_LIBS)' MACRO_FAST_LIBS='$(lcr_slice_MACRO_FAST_LIBS)'
lcr_top_CHECK_VIEWS = MACRO_LEFS='$(lcr_top_MACRO_LEFS)' MACRO_LIBS='$(lcr_top_MACRO_LIBS)' MACRO_FAST_LIBS='$(lcr_top_MACRO_FAST_LIBS)'
.PHONY: check-constraints check-constraints-lcr_slice check-constraints-lcr_top check-constraints-bad
check-constraints: check-constraints-lcr_slice check-constraints-lcr_top check-constraints-bad
check-constraints-lcr_slice check-constraints-lcr_top: check-constraints-%:
	@failed=0; for mode in func shift; do \
	  env $(KIT_ENV) $(CORNER_ENV) $($*_CHECK_VIEWS) $(CONSTRAINT_CHECK_ENV) CHECK_MODES=$$mode LEVEL=$* \
	    CHECK_ASYNC_PORTS='$($*_ASYNC_PORTS)' CHECK_DB=$(BUILD)/$*/6_final.odb CHECK_SPEF=$(BUILD)/$*/6_final.spef \
	    $(PNR_RUN) tests/check_constraints.tcl 2>&1 | grep -E "^(constraint|PASS|FAIL|Error|      )"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]

check-constraints-bad:
	@mkdir -p $(BUILD)/constraints_bad
	@echo 'unset_input_delay -clock [get_clocks clk] [get_ports {trav_in_record[0]}]' > $(BUILD)/constraints_bad/drop.tcl
	@if env $(KIT_ENV) $(CORNER_ENV) $(lcr_slice_CHECK_VIEWS) $(CONSTRAINT_CHECK_ENV) LEVEL=lcr_slice CHECK_MODES=func \
	    CHECK_ASYNC_PORTS='$(lcr_slice_ASYNC_PORTS)' CHECK_EXTRA=$(BUILD)/constraints_bad/drop.tcl \
	    CHECK_DB=$(BUILD)/lcr_slice/6_final.odb CHECK_SPEF=$(BUILD)/lcr_slice/6_final.spef \
	    $(PNR_RUN) tests/check_constraints.tcl > $(BUILD)/constraints_bad/check.log 2>&1; then \
	  echo "check-constraints-bad: a dropped input delay passed"; exit 1; \
	elif grep -q '^Error' $(BUILD)/constraints_bad/check.log || ! grep -q 'trav_in_record\[0\]' $(BUILD)/constraints_bad/check.log; then \
	  grep -m3 -E '^(Error|FAIL)' $(BUILD)/constraints_bad/check.log; echo "check-constraints-bad: failed for another reason"; exit 1; \
	else grep -m1 'trav_in_record\[0\]' $(BUILD)/constraints_bad/check.log; echo "check-constraints-bad: the dropped delay failed, as it must"; fi

# extraction of the routed layout, the flow's own against sign-off's
# The routed repair writes both from the same detailed route, that of the
# clock lead's correction where one was made. The bad case must fail on a
# copy of the flow's parasitics cut short.
.PHONY: rc-compare rc-compare-lcr_slice rc-compare-lcr_top rc-compare-bad
rc-compare: rc-compare-lcr_slice rc-compare-lcr_top
rc-compare-lcr_slice rc-compare-lcr_top: rc-compare-%:
	@if [ -f $(BUILD)/$*/5_eco_lead.def ]; then layout=5_eco_lead; else layout=5_route; fi; \
	  if [ $$layout = 5_route ]; then signoff_spef=5_eco_in; else signoff_spef=5_eco_lead; fi; \
	  echo "comparing the extractions of $*/$$layout.def"; \
	  $(PYTHON_EXE) tests/rc_compare.py --def $(BUILD)/$*/$$layout.def --base $(BUILD)/$*/5_eco_own.spef \
	    --other $(BUILD)/$*/$$signoff_spef.spef --base-name flow --other-name sign-off --out $(BUILD)/$*/rc_compare.txt

rc-compare-bad:
	@mkdir -p $(BUILD)/rc_compare_bad
	@head -n 2000 $(BUILD)/lcr_slice/5_eco_own.spef > $(BUILD)/rc_compare_bad/cut.spef
	@if $(PYTHON_EXE) tests/rc_compare.py --def $(BUILD)/lcr_slice/5_route.def --base $(BUILD)/rc_compare_bad/cut.spef \
	    --other $(BUILD)/lcr_slice/5_eco_in.spef > $(BUILD)/rc_compare_bad/check.log 2>&1; then \
	  echo "rc-compare-bad: parasitics cut short passed"; exit 1; \
	elif grep -q '^FAIL.*truncated' $(BUILD)/rc_compare_bad/check.log; then \
	  grep '^FAIL' $(BUILD)/rc_compare_bad/check.log; echo "rc-compare-bad: the cut parasitics failed, as they must"; \
	else cat $(BUILD)/rc_compare_bad/check.log; echo "rc-compare-bad: failed for another reason"; exit 1; fi

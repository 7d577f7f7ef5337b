# Dodger-LCR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build
LEVELS := lcr_slice
STAGES := synth floorplan place
LATE_STAGES := cts grt route eco final

include tools/tools.mk
include flow/common/platform.mk
include flow/lcr_slice/config.mk
ifneq ($(wildcard flow/lcr_top/rules.mk),)
include flow/lcr_top/rules.mk
endif
include flow/views.mk

# Environment of every stage script
KIT_ENV = \
  PLATFORM_DIR='$(PLATFORM_DIR)' \
  TECH_LEF='$(TECH_LEF)' \
  CELL_LEFS='$(CELL_LEFS)' \
  SLOW_LIBS='$(SLOW_LIBS)' \
  DONT_USE='$(DONT_USE)' \
  TAP_CELL='$(TAP_CELL)' \
  SCAN_CELL='$(SCAN_CELL)' \
  PORT_BUFFER='$(PORT_BUFFER)'

# Open extractor, as sign-off runs it
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
EXTRACT_SCRIPTS := flow/common/extract.tcl flow/common/rc_extract.tcl
EXTRACT_ENV = EXTRACT_RUN='$(EXTRACT_RUN)'

# Further environment of the stages from the clock tree on
CORNER_ENV = \
  FAST_LIBS='$(FAST_LIBS)' \
  FILL_CELLS='$(FILL_CELLS)' \
  RC_RULES='$(RC_RULES)' \
  PNR_HOOKS='$(PNR_HOOKS)'

# Rewrite a stamp only when the hash of its inputs changes, so that make
# follows content rather than dates. $(1) is a file list, $(2) settings text.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(subst ',,$(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE

# Stage rules of one level
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_MACRO_LEFS ?= $$(foreach macro,$$($(1)_MACROS),$(LEF_DIR)/$$(macro).lef)
$(1)_MACRO_LIBS ?= $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib)
$(1)_ENV = $(KIT_ENV) \
  LEVEL='$(1)' \
  BUILD_DIR='$$($(1)_DIR)' \
  FLOW_DIR=flow \
  SDC='$$($(1)_SDC)' \
  MACRO_LEFS='$$($(1)_MACRO_LEFS)' \
  MACRO_LIBS='$$($(1)_MACRO_LIBS)' \
  $$(foreach setting,$$($(1)_SETTINGS),'$$(setting)')
$(1)_FLOOR_SCRIPTS := flow/common/libraries.tcl flow/common/floorplan.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl flow/$(1)/floorplan.tcl
$(1)_PLACE_SCRIPTS := flow/common/libraries.tcl flow/common/place.tcl flow/common/scan_stitch.tcl $$(wildcard flow/$(1)/place.tcl)
$(1)_MACRO_FAST_LIBS ?= $$($(1)_MACRO_LIBS)
$(1)_LATE_SDC ?= $$($(1)_SDC)
$(1)_ECO_SDC ?=
$(1)_LATE_ENV = $$($(1)_ENV) $(CORNER_ENV) \
  SDC='$$($(1)_LATE_SDC)' \
  MACRO_FAST_LIBS='$$($(1)_MACRO_FAST_LIBS)' \
  $$(foreach setting,$$($(1)_LATE_SETTINGS),'$$(setting)')
$(1)_REPORT_SCRIPTS := flow/common/corners.tcl flow/common/clock_report.tcl flow/common/cell_report.tcl flow/common/port_buffers.tcl $(PNR_HOOK_FILES)
$(1)_CTS_SCRIPTS := $$($(1)_REPORT_SCRIPTS) flow/common/cts.tcl flow/common/macro_clocks.tcl \
  flow/common/scan_order.tcl $$(wildcard flow/$(1)/cts.tcl)
$(1)_GRT_SCRIPTS := $$($(1)_REPORT_SCRIPTS) flow/common/global_route.tcl $$(wildcard flow/$(1)/route.tcl)
$(1)_ROUTE_SCRIPTS := $$($(1)_REPORT_SCRIPTS) flow/common/route.tcl $$(wildcard flow/$(1)/route.tcl)
$(1)_ECO_SCRIPTS := $$($(1)_REPORT_SCRIPTS) flow/common/eco.tcl $$(wildcard flow/$(1)/eco.tcl) flow/common/clock_lead.tcl flow/common/hold_trim.tcl flow/common/cut_resistance.tcl \
  flow/common/port_corrections.tcl $(EXTRACT_SCRIPTS) $$(wildcard flow/$(1)/route.tcl)
$(1)_FINAL_SCRIPTS := $$($(1)_REPORT_SCRIPTS) flow/common/final.tcl flow/common/cut_resistance.tcl $(EXTRACT_SCRIPTS) \
  $$(wildcard flow/$(1)/route.tcl)

# synthesis
$$($(1)_DIR)/1_synth.stamp: FORCE
	$$(call write_stamp,$$($(1)_RTL) $$($(1)_SDC_FILES) tools/synth.tcl $$($(1)_VIEW_FILES),$(SLOW_LIBS) $$($(1)_MACRO_LIBS) $(DONT_USE) $$($(1)_BLACKBOXES))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	@echo "synthesis of $(1)"
	@env $$($(1)_ENV) THREADS=$(THREADS) SYNTH_TOP='$(1)' SYNTH_RTL='$$($(1)_RTL)' SYNTH_SDC='$$($(1)_SDC)' \
	  SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' SYNTH_NETLIST='$$@' \
	  $$(SYNTH_RUN) 2>&1 | tee $$($(1)_DIR)/1_synth.log

# floorplan, macros, pins, grid, taps and scan swap
$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v FORCE
	$$(call write_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_FLOOR_SCRIPTS) $$($(1)_VIEW_FILES),$$($(1)_ENV))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	@echo "floorplan of $(1)"
	@env $$($(1)_ENV) THREADS=$(THREADS) $$(PNR_RUN) flow/common/floorplan.tcl 2>&1 | tee $$($(1)_DIR)/2_floorplan.log

# placement, scan stitching and port buffers
$$($(1)_DIR)/3_place.stamp: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_PLACE_SCRIPTS),$$($(1)_ENV))

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.stamp
	@echo "placement of $(1)"
	@env $$($(1)_ENV) THREADS=$(THREADS) $$(PNR_RUN) flow/common/place.tcl 2>&1 | tee $$($(1)_DIR)/3_place.log

$$($(1)_DIR)/3_place.png: $$($(1)_DIR)/3_place.odb flow/common/image.tcl
	@env $$($(1)_ENV) IMAGE_DEF='$$($(1)_DIR)/3_place.def' IMAGE_PNG='$$@' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl 2>&1 | tee $$($(1)_DIR)/3_place_image.log

# clock trees, then setup and hold repair at both corners
$$($(1)_DIR)/4_cts.stamp: $$($(1)_DIR)/3_place.odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LATE_SDC) $$($(1)_CTS_SCRIPTS) $$($(1)_VIEW_FILES),$$($(1)_LATE_ENV))

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.stamp
	@echo "clock tree of $(1)"
	@env $$($(1)_LATE_ENV) THREADS=$(THREADS) $$(PNR_RUN) flow/common/cts.tcl 2>&1 | tee $$($(1)_DIR)/4_cts.log

# global route, with repair on its wires
$$($(1)_DIR)/5_1_grt.stamp: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LATE_SDC) $$($(1)_GRT_SCRIPTS),$$($(1)_LATE_ENV))

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.stamp
	@echo "global route of $(1)"
	@env $$($(1)_LATE_ENV) THREADS=$(THREADS) $$(PNR_RUN) flow/common/global_route.tcl 2>&1 | tee $$($(1)_DIR)/5_1_grt.log

# detailed route and fillers
$$($(1)_DIR)/5_route.stamp: $$($(1)_DIR)/5_1_grt.odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LATE_SDC) $$($(1)_ROUTE_SCRIPTS),$$($(1)_LATE_ENV))

$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.stamp
	@echo "detailed route of $(1)"
	@env $$($(1)_LATE_ENV) THREADS=$(THREADS) $$(PNR_RUN) flow/common/route.tcl 2>&1 | tee $$($(1)_DIR)/5_route.log

# repair of the last violations on the routed design, if any
$$($(1)_DIR)/5_eco.stamp: $$($(1)_DIR)/5_route.odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LATE_SDC) $$($(1)_ECO_SDC) $$($(1)_ECO_SCRIPTS),$$($(1)_LATE_ENV) $(EXTRACT_ENV))

$$($(1)_DIR)/5_eco.odb: $$($(1)_DIR)/5_eco.stamp
	@echo "routed repair of $(1)"
	@env $$($(1)_LATE_ENV) $(EXTRACT_ENV) $$(if $$($(1)_ECO_SDC),SDC='$$($(1)_ECO_SDC)') THREADS=$(THREADS) $$(PNR_RUN) $$(or $$(wildcard flow/$(1)/eco.tcl),flow/common/eco.tcl) 2>&1 | tee $$($(1)_DIR)/5_eco.log

# final database, netlist, parasitics and reports
$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/5_eco.odb FORCE
	$$(call write_stamp,$$< $$($(1)_SDC_FILES) $$($(1)_LATE_SDC) $$($(1)_FINAL_SCRIPTS),$$($(1)_LATE_ENV) $(EXTRACT_ENV))

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	@echo "final database of $(1)"
	@env $$($(1)_LATE_ENV) $(EXTRACT_ENV) THREADS=$(THREADS) $$(PNR_RUN) flow/common/final.tcl 2>&1 | tee $$($(1)_DIR)/6_final.log

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/common/gds_merge.py $$($(1)_GDS_FILES)
	@echo "layout of $(1)"
	$(PYTHON_EXE) flow/common/gds_merge.py --def $$($(1)_DIR)/6_final.def --tech $(KLAYOUT_TECH) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) --gds $(CELL_GDS) $$($(1)_GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ 2>&1 | tee $$($(1)_DIR)/6_final_gds.log

$$($(1)_DIR)/6_final.png: $$($(1)_DIR)/6_final.odb flow/common/image.tcl
	@env $$($(1)_ENV) IMAGE_DEF='$$($(1)_DIR)/6_final.def' IMAGE_PNG='$$@' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl 2>&1 | tee $$($(1)_DIR)/6_final_image.log

.PHONY: synth-$(1) floorplan-$(1) place-$(1) image-$(1) clean-$(1)
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
place-$(1): $$($(1)_DIR)/3_place.odb
image-$(1): $$($(1)_DIR)/3_place.png
cts-$(1): $$($(1)_DIR)/4_cts.odb
grt-$(1): $$($(1)_DIR)/5_1_grt.odb
route-$(1): $$($(1)_DIR)/5_route.odb
eco-$(1): $$($(1)_DIR)/5_eco.odb
final-$(1): $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/6_final.png $$($(1)_HANDOFF)
gds-$(1): $$($(1)_DIR)/6_final.gds
clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: $(STAGES) $(LATE_STAGES) images clean
$(foreach stage,$(STAGES) $(LATE_STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))
images: $(addprefix image-,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Continuous integration: function, flow, early sign-off, floorplan and
# equivalence checks, with a closing count of passed and failed steps
.PHONY: ci
ci:
	tests/run_ci.sh

# Sign-off of both levels and the project's own checks beside it
# The flow first builds both levels to their final layouts (the slice, its
# views, then the top), so that a clean checkout signs off what it builds.
# The slice's sign-off runs whole first, then the top's, one at a time.
# Flat timing, the clock report, the target scripts, the constraint gaps and
# the IR drop of both levels read what those runs wrote. Every step runs
# even if an earlier one fails, and the target fails if any did.
SIGNOFF_DIR := $(BUILD)/signoff
FLAT_DIR := $(BUILD)/flat
FLAT_CASES := func:SS func:TT func:FF shift:SS shift:TT shift:FF
INSERTION_LIMIT := 640
# cores for each sign-off run; the flow's own thread count stays pinned
SIGNOFF_JOBS ?= 8
# extra options of each sign-off run: --record writes the figures to
# runs/signoff.csv, and --release (in a run of its own, on a checkout that
# holds that record) applies the release bars
SIGNOFF_FLAGS ?=
SKEW_LIMIT := 120
.PHONY: signoff signoff-lcr_slice signoff-lcr_top flat-timing ir-both-levels check-targets-final

signoff-lcr_slice signoff-lcr_top: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$*

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@printf '%s\n' $(FLAT_CASES) | xargs -P 3 -I{} sh -c 'case={}; \
	  env FLAT_MODE=$${case%%:*} FLAT_CORNER=$${case##*:} \
	    FLAT_LIBS="$$(echo "$(SLOW_LIBS)" | sed "s/_SS_/_$${case##*:}_/g")" \
	    MACRO_LIBS="$(lcr_slice_MACRO_LIBS)" SLICE_RUN=$(SIGNOFF_DIR)/lcr_slice TOP_RUN=$(SIGNOFF_DIR)/lcr_top \
	    FLAT_OUT=$(FLAT_DIR) INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	    sta -no_init -no_splash -exit tests/flat_timing.tcl > $(FLAT_DIR)/$${case%%:*}_$${case##*:}.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(FLAT_DIR)/$${case%%:*}_$${case##*:}.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL  flat timing {} exited with $$status"; fi; exit $$status'

ir-both-levels:
	$(PYTHON_EXE) tests/ir_both_levels.py $(SIGNOFF_DIR)/lcr_slice/report.json $(SIGNOFF_DIR)/lcr_top/report.json

check-targets-final:
	$(MAKE) -k check-targets check-targets-bad TARGET_STAGE=6_final

signoff:
	@failed=0; \
	for step in final check-routed rc-compare rc-compare-bad signoff-lcr_slice signoff-lcr_top flat-timing check-targets-final \
	    check-constraints ir-both-levels; do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step FAILED"; }; \
	done; \
	echo "signoff steps failed: $$failed"; [ $$failed -eq 0 ]

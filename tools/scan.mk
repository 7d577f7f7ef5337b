# Scan shift simulation

SCAN_DIR := $(BUILD)/scan
SCAN_SEED ?= 1

# database of each level, by file name, such as 5_route for the routed slice
SCAN_STAGE ?= 3_place
lcr_slice_SCAN_STAGE ?= $(SCAN_STAGE)
lcr_top_SCAN_STAGE ?= $(SCAN_STAGE)

# The top holds the slices as their netlists, so that its slice chains run
# end to end. With rtl the slices are their RTL and those chains are
# followed only to the slice pins.
SCAN_TOP_SLICE ?= netlist

# The platform has only RVT cell models. A run-time copy takes the LVT names
# of the netlist, and leaves out dff.v, which redefines three flops.
SCAN_CELLS := $(SCAN_DIR)/cells
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MACRO_MODELS = $(foreach macro,$(lcr_slice_MACROS),rtl/macros/$(macro).sv)
SCAN_SLICE_RTL = $(filter-out $(SCAN_MACRO_MODELS),$(lcr_slice_RTL))
comma := ,
SCAN_REMOVE_CELLS = $(TAP_CELL) $(subst $(comma), ,$(FILL_CELLS))

# Four states from unknown, without the cell models' specify blocks, since
# the netlist carries no delays
SCAN_SIM = $(SIM_RUN) -nospecify --threads $(THREADS) --seed 1 --top lcr_scan_shift_tb

lcr_slice_SCAN_DEFINES :=
lcr_top_SCAN_DEFINES := -DLCR_SCAN_TOP
lcr_slice_SCAN_SOURCES = $(SCAN_DIR)/lcr_slice/$(lcr_slice_SCAN_STAGE).v
lcr_top_SCAN_SOURCES = \
  $(if $(filter rtl,$(SCAN_TOP_SLICE)),$(SCAN_SLICE_RTL),$(SCAN_DIR)/lcr_slice/$(lcr_slice_SCAN_STAGE).v) \
  $(SCAN_DIR)/lcr_top/$(lcr_top_SCAN_STAGE).v
lcr_top_SCAN_SLICE_CHAINS = $(if $(filter rtl,$(SCAN_TOP_SLICE)),,$(SCAN_DIR)/lcr_slice/chains.txt)

.PHONY: scan-sim scan-sim-lcr_slice scan-sim-lcr_top scan-sim-bad scan-cells
.PHONY: scan-netlist-lcr_slice scan-netlist-lcr_top
scan-sim: scan-sim-lcr_slice scan-sim-lcr_top

scan-cells:
	@mkdir -p $(SCAN_CELLS)
	@for model in $(SCAN_KIT_MODELS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SCAN_CELLS)/$$(basename $$model); \
	done

# Copy the database, then write its netlist and chain table
# The copy keeps the run apart from a flow stage that rewrites the database.
define scan_netlist
	@test -f $(BUILD)/$(1)/$($(1)_SCAN_STAGE).odb || \
	  { echo "scan $(1): no $(BUILD)/$(1)/$($(1)_SCAN_STAGE).odb, run the flow to that stage first"; exit 1; }
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@cp $(BUILD)/$(1)/$($(1)_SCAN_STAGE).odb $(SCAN_DIR)/$(1)/
	@echo "scan $(1): netlist and chain table of $($(1)_SCAN_STAGE).odb"
	@env $($(1)_ENV) NETLIST_DB='$(SCAN_DIR)/$(1)/$($(1)_SCAN_STAGE).odb' \
	  NETLIST_FILE='$(SCAN_DIR)/$(1)/$($(1)_SCAN_STAGE).v' NETLIST_REMOVE_CELLS='$(SCAN_REMOVE_CELLS)' \
	  SCAN_CHAINS_FILE='$(SCAN_DIR)/$(1)/chains.txt' SCAN_SLICE_CHAINS='$(2)' \
	  $(PNR_RUN) tests/scan_chains.tcl > $(SCAN_DIR)/$(1)/netlist.log 2>&1 || \
	  { tail -n 20 $(SCAN_DIR)/$(1)/netlist.log; echo "scan $(1): FAIL, chains could not be traced"; exit 1; }
	@grep -E '^(chain|scan flops)' $(SCAN_DIR)/$(1)/netlist.log | sed 's/^/scan $(1): /'
endef

scan-netlist-lcr_slice:
	$(call scan_netlist,lcr_slice,)

scan-netlist-lcr_top: $(if $(filter rtl,$(SCAN_TOP_SLICE)),,scan-netlist-lcr_slice)
	$(call scan_netlist,lcr_top,$(lcr_top_SCAN_SLICE_CHAINS))

# Simulate level $(1) from netlist $(2) into log $(3), and keep the exit code
define scan_run
	@echo "scan $(1): shift simulation, log $(3)"
	@/usr/bin/time -f "%e %M" -o $(3).time $(SCAN_SIM) $($(1)_SCAN_DEFINES) $(SCAN_CELLS)/*.v $(SCAN_MACRO_MODELS) \
	  $(2) tb/lcr_scan_shift_tb.sv +chains=$(SCAN_DIR)/$(1)/chains.txt +seed=$(SCAN_SEED) > $(3) 2>&1; \
	  echo "exit $$?" >> $(3)
	@read seconds kilobytes < <(tail -n 1 $(3).time); \
	  echo "scan $(1): $$seconds s, $$((kilobytes / 1024)) MB peak, $$(tail -n 1 $(3))"
endef

# Pass only on SCAN PASS, exit 0 and no read and write of one macro row
define scan_verdict
	@if grep -q 'read and write of row' $(1); then \
	  grep -m 3 'read and write of row' $(1); echo "scan $(2): FAIL, a macro was read and written in shift"; exit 1; fi
	@grep -qx 'SCAN PASS' $(1) && grep -qx 'exit 0' $(1) || \
	  { grep -E 'FAIL|rror' $(1) | head -n 20; echo "scan $(2): FAIL, see $(1)"; exit 1; }
	@echo "scan $(2): PASS, every chain shifts with its length and inversion"
endef

scan-sim-lcr_slice scan-sim-lcr_top: scan-sim-%: scan-cells scan-netlist-%
	$(call scan_run,$*,$($*_SCAN_SOURCES),$(SCAN_DIR)/$*/sim.log)
	$(call scan_verdict,$(SCAN_DIR)/$*/sim.log,$*)

# A slice copy with one scan input moved onto another link's net, which
# must fail
scan-sim-bad: scan-cells scan-netlist-lcr_slice
	@python3 tests/break_scan_link.py $(SCAN_DIR)/lcr_slice/$(lcr_slice_SCAN_STAGE).v $(SCAN_DIR)/lcr_slice/bad.v \
	  | sed 's/^/scan-sim-bad: /'
	$(call scan_run,lcr_slice,$(SCAN_DIR)/lcr_slice/bad.v,$(SCAN_DIR)/lcr_slice/sim_bad.log)
	@if grep -qx 'SCAN PASS' $(SCAN_DIR)/lcr_slice/sim_bad.log || grep -qx 'exit 0' $(SCAN_DIR)/lcr_slice/sim_bad.log; then \
	  echo "scan-sim-bad: FAIL, the broken link was not found"; exit 1; \
	elif grep -qE '^ +[0-9]+ .*FAIL' $(SCAN_DIR)/lcr_slice/sim_bad.log; then \
	  grep -E '^ +[0-9]+ .*FAIL' $(SCAN_DIR)/lcr_slice/sim_bad.log | sed 's/^/scan-sim-bad: /'; \
	  echo "scan-sim-bad: PASS, the broken chain failed as it must"; \
	else \
	  tail -n 20 $(SCAN_DIR)/lcr_slice/sim_bad.log; echo "scan-sim-bad: FAIL, the run failed for another reason"; exit 1; \
	fi

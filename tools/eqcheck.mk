# Equivalence check

EQ_DIR := $(BUILD)/eqcheck
EQ_THREADS := 4

# The checks took 19 s (slice), 45 s (top) and 110 s (bad case) in at most
# 1.1 GB at 4 threads. The budgets leave a wide margin and still stop a
# stuck search well within the CI time.
EQ_BUDGET_S := 300
EQ_RSS_GB := 8

# what is compared
EQ_CLOCKS := clk ring_clk
EQ_CONSTANTS := scan_en=0 test_mode=0
EQ_DROP_PORTS := scan_out
EQ_REMOVE_CELLS = $(TAP_CELL) $(FILL_CELLS)

# candidate of each level, the last stage that CI builds
# Set a level to synth to check its synthesized netlist instead.
lcr_slice_EQ_STAGE ?= place
lcr_top_EQ_STAGE ?= place
EQ_DB_place := 3_place
EQ_DB_cts := 4_cts
EQ_DB_route := 5_route
EQ_DB_final := 6_final

# Environment of the check of level $(1)
eq_env = env $($(1)_ENV) \
  THREADS=$(EQ_THREADS) \
  SYNTH_TOP='$(1)' \
  SYNTH_RTL='$($(1)_RTL)' \
  SYNTH_SDC='$($(1)_SDC)' \
  SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
  PNR_RUN='$(PNR_RUN)' \
  EQ_RUN='$(EQ_RUN)' \
  EQ_LEVEL='$(1)' \
  EQ_DIR='$(EQ_DIR)' \
  EQ_STAGE='$(if $(filter synth,$($(1)_EQ_STAGE)),1_synth,$(EQ_DB_$($(1)_EQ_STAGE)))' \
  EQ_DB='$(BUILD)/$(1)/$(EQ_DB_$($(1)_EQ_STAGE)).odb' \
  EQ_MAKE_TARGET='$($(1)_EQ_STAGE)-$(1)' \
  EQ_SYNTH_NETLIST='$(BUILD)/$(1)/1_synth.v' \
  EQ_RTL='$($(1)_RTL)' \
  EQ_BLACKBOXES='$($(1)_BLACKBOXES)' \
  EQ_LIBS='$(SLOW_LIBS) $(foreach macro,$(filter-out $($(1)_BLACKBOXES),$($(1)_MACROS)),$(LIB_DIR)/$(macro).lib)' \
  EQ_CLOCKS='$(EQ_CLOCKS)' \
  EQ_CONSTANTS='$(EQ_CONSTANTS)' \
  EQ_DROP_PORTS='$(EQ_DROP_PORTS)' \
  EQ_REMOVE_CELLS='$(EQ_REMOVE_CELLS)' \
  EQ_THREADS=$(EQ_THREADS) \
  EQ_BUDGET_S=$(EQ_BUDGET_S) \
  EQ_RSS_GB=$(EQ_RSS_GB)

.PHONY: eqcheck eqcheck-lcr_slice eqcheck-lcr_top eqcheck-bad eqcheck-inputs-lcr_slice eqcheck-inputs-lcr_top
eqcheck: eqcheck-lcr_slice eqcheck-lcr_top eqcheck-bad

# the project's own name for the equivalence check, which other files use
.PHONY: equivalence
equivalence: eqcheck

# reference, stages and candidate
eqcheck-inputs-lcr_slice eqcheck-inputs-lcr_top: eqcheck-inputs-%:
	@$(call eq_env,$*) tools/eqcheck.sh prepare

# the last netlist of each level against its RTL
eqcheck-lcr_slice eqcheck-lcr_top: eqcheck-%: eqcheck-inputs-%
	@$(call eq_env,$*) tools/eqcheck.sh check

# A copy of the slice with one gate flipped, which must fail
eqcheck-bad: eqcheck-inputs-lcr_slice
	@$(call eq_env,lcr_slice) tools/eqcheck.sh bad

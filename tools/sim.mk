# Simulator targets

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_ARGS = -f tb/bench.f --top lcr_top_tb --seed 1 --threads $(THREADS) +test=xcheck +period_ns=0.833

# Run the unknown-value check in four states and read its verdict
define run_xcheck
	@echo "four-state run of test=xcheck in $(1)"
	@cd $(1) && $(SIM_RUN) $(XCHECK_ARGS) > xcheck.log 2>&1; echo "exit $$?" >> xcheck.log
	@tail -n 3 $(1)/xcheck.log
endef

.PHONY: xcheck xcheck-bad
xcheck:
	@rm -rf $(XCHECK_DIR)/good && mkdir -p $(XCHECK_DIR)/good
	@cp -r rtl tb model $(XCHECK_DIR)/good/
	$(call run_xcheck,$(XCHECK_DIR)/good)
	@grep -qx 'BENCH PASS' $(XCHECK_DIR)/good/xcheck.log && grep -qx 'exit 0' $(XCHECK_DIR)/good/xcheck.log \
	  || { echo "xcheck: FAILED, see $(XCHECK_DIR)/good/xcheck.log"; exit 1; }
	@echo "xcheck: no control output unknown after reset"

# The bad case must fail, so that the check is seen to catch an unknown
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	@cp -r rtl tb model $(XCHECK_DIR)/bad/
	@patch -s -d $(XCHECK_DIR)/bad -p1 < tests/cases/xcheck_unreset_flag.patch
	$(call run_xcheck,$(XCHECK_DIR)/bad)
	@if grep -qx 'BENCH PASS' $(XCHECK_DIR)/bad/xcheck.log; then \
	  echo "xcheck-bad: the check missed an unreset flag"; exit 1; \
	else echo "xcheck-bad: the unreset flag was caught, as it must be"; fi

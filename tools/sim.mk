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

# The register-file models' collision check, armed once the ports have idled
# after reset, must catch a read and a write of one row on one edge
COLLISION_DIR := $(BUILD)/collision
COLLISION_ARGS = -f tb/bench.f --top lcr_top_tb --seed 1 --threads $(THREADS) +test=workload +period_ns=0.833
.PHONY: collision-bad
collision-bad:
	@rm -rf $(COLLISION_DIR) && mkdir -p $(COLLISION_DIR)
	@cp -r rtl tb model $(COLLISION_DIR)/
	@patch -s -d $(COLLISION_DIR) -p1 < tests/cases/macro_collision.patch
	@echo "test=workload with tests/cases/macro_collision.patch in $(COLLISION_DIR)"
	@cd $(COLLISION_DIR) && $(SIM_RUN) $(COLLISION_ARGS) > collision.log 2>&1; echo "exit $$?" >> collision.log
	@if grep -q 'read and write of row' $(COLLISION_DIR)/collision.log; then \
	  grep -m1 'read and write of row' $(COLLISION_DIR)/collision.log; \
	  echo "collision-bad: the collision was caught, as it must be"; \
	else tail -n 5 $(COLLISION_DIR)/collision.log; echo "collision-bad: the check missed a collision"; exit 1; fi

# Command spacing on the configuration ring, on every slice over many clk
# and ring_clk phases
RING_SPACING_DIR := $(BUILD)/ring_spacing
RING_SPACING_ARGS = -f tests/ring_spacing.f --top lcr_ring_spacing_tb --seed 1 --threads $(THREADS) +period_ns=0.833

# Run the ring spacing bench and read its verdict
define run_ring_spacing
	@echo "ring spacing bench in $(1)"
	@cd $(1) && $(SIM_RUN) $(RING_SPACING_ARGS) > ring_spacing.log 2>&1; echo "exit $$?" >> ring_spacing.log
	@tail -n 3 $(1)/ring_spacing.log
endef

.PHONY: ring-spacing ring-spacing-bad
ring-spacing:
	@rm -rf $(RING_SPACING_DIR)/good && mkdir -p $(RING_SPACING_DIR)/good
	@cp -r rtl tb model tests $(RING_SPACING_DIR)/good/
	$(call run_ring_spacing,$(RING_SPACING_DIR)/good)
	@grep -qx 'BENCH PASS' $(RING_SPACING_DIR)/good/ring_spacing.log && grep -qx 'exit 0' $(RING_SPACING_DIR)/good/ring_spacing.log \
	  || { echo "ring-spacing: FAILED, see $(RING_SPACING_DIR)/good/ring_spacing.log"; exit 1; }
	@echo "ring-spacing: served four ring cycles after a read or write, busy at two and three"

# The bad case must fail at four ring cycles after a write, so that the
# bench is seen to catch the old rule. A run that fails for another reason
# does not count.
ring-spacing-bad:
	@rm -rf $(RING_SPACING_DIR)/bad && mkdir -p $(RING_SPACING_DIR)/bad
	@cp -r rtl tb model tests $(RING_SPACING_DIR)/bad/
	@patch -s -d $(RING_SPACING_DIR)/bad -p1 < tests/cases/ring_write_busy.patch
	$(call run_ring_spacing,$(RING_SPACING_DIR)/bad)
	@if grep -qx 'BENCH PASS' $(RING_SPACING_DIR)/bad/ring_spacing.log || grep -qx 'exit 0' $(RING_SPACING_DIR)/bad/ring_spacing.log \
	  || ! grep -q '^BENCH FAIL' $(RING_SPACING_DIR)/bad/ring_spacing.log \
	  || ! grep -q 'ERROR.*write then [a-z]* at 4 ring cycles' $(RING_SPACING_DIR)/bad/ring_spacing.log; then \
	  echo "ring-spacing-bad: the bench missed the old rule, see $(RING_SPACING_DIR)/bad/ring_spacing.log"; exit 1; \
	else grep -m1 'ERROR.*write then [a-z]* at 4 ring cycles' $(RING_SPACING_DIR)/bad/ring_spacing.log; \
	  echo "ring-spacing-bad: the old rule was caught, as it must be"; fi

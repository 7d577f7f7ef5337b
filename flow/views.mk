# Hand-off views

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_SDCS := $(notdir $(filter-out %_flow.sdc %_eco.sdc,$(wildcard constraints/lcr_*.sdc)))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/, \
  lcr_slice.gds lcr_top.gds lcr_slice.lef lcr_top.lef lcr_slice.v lcr_top.v \
  $(foreach level,lcr_slice lcr_top,$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef)) \
  $(VIEW_SDCS))

.PHONY: views views-bad clock-report clock-report-bad
views: $(VIEW_FILES)
	$(PYTHON_EXE) tests/check_views.py $(VIEW_FILES)

# slice views, as the top reads them
$(VIEWS_DIR)/lcr_slice.lef: $(SLICE_VIEWS)/lcr_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/lcr_slice_%.lib: $(SLICE_VIEWS)/lcr_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The parasitics come out of the same session as the timing view
$(VIEWS_DIR)/lcr_slice_%.spef: $(SLICE_VIEWS)/lcr_slice_%.lib
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/lcr_slice_$*.spef $@

# top views, one session per corner
# The slices are macros here, read through their views at the same corner.
TOP_VIEW_DB ?= $(BUILD)/lcr_top/6_final.odb
TOP_VIEW_INPUTS := $(TOP_VIEW_DB) flow/common/views.tcl flow/common/cut_resistance.tcl $(EXTRACT_SCRIPTS) \
  constraints/lcr_top_func.sdc $(SLICE_VIEWS)/lcr_slice.lef
TOP_VIEW_ENV = $(KIT_ENV) \
  FLOW_DIR=flow \
  RC_RULES='$(RC_RULES)' \
  $(EXTRACT_ENV) \
  MACRO_LEFS='$(SLICE_VIEWS)/lcr_slice.lef' \
  VIEW_NAME=lcr_top \
  VIEW_DB='$(TOP_VIEW_DB)' \
  VIEW_SDC=constraints/lcr_top_func.sdc \
  VIEW_DIR='$(VIEWS_DIR)'

$(VIEWS_DIR)/lcr_top.lef $(VIEWS_DIR)/lcr_top_slow.lib $(VIEWS_DIR)/lcr_top_slow.spef &: $(TOP_VIEW_INPUTS) $(SLICE_VIEWS)/lcr_slice_slow.lib
	@echo "top views, slow corner"
	@mkdir -p $(VIEWS_DIR)
	env $(TOP_VIEW_ENV) VIEW_CORNER=slow VIEW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(SLICE_VIEWS)/lcr_slice_slow.lib' \
	  THREADS=$(THREADS) $(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(VIEWS_DIR)/lcr_top_slow.log

$(VIEWS_DIR)/lcr_top_typical.lib $(VIEWS_DIR)/lcr_top_typical.spef &: $(TOP_VIEW_INPUTS) $(SLICE_VIEWS)/lcr_slice_typical.lib
	@echo "top views, typical corner"
	@mkdir -p $(VIEWS_DIR)
	env $(TOP_VIEW_ENV) VIEW_CORNER=typical VIEW_LIBS='$(TYPICAL_LIBS)' MACRO_LIBS='$(SLICE_VIEWS)/lcr_slice_typical.lib' \
	  THREADS=$(THREADS) $(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(VIEWS_DIR)/lcr_top_typical.log

$(VIEWS_DIR)/lcr_top_fast.lib $(VIEWS_DIR)/lcr_top_fast.spef &: $(TOP_VIEW_INPUTS) $(SLICE_VIEWS)/lcr_slice_fast.lib
	@echo "top views, fast corner"
	@mkdir -p $(VIEWS_DIR)
	env $(TOP_VIEW_ENV) VIEW_CORNER=fast VIEW_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(SLICE_VIEWS)/lcr_slice_fast.lib' \
	  THREADS=$(THREADS) $(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(VIEWS_DIR)/lcr_top_fast.log

# layouts and netlists of both levels, as the final stage wrote them
$(VIEWS_DIR)/%.gds: $(BUILD)/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.v: $(BUILD)/%/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$*/6_final.v $@

# constraints of each mode with the files that they source
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The bad case must fail on its empty view and pass its good one
views-bad:
	@mkdir -p $(VIEWS_DIR)/bad
	@cp constraints/lcr_top_func.sdc $(VIEWS_DIR)/bad/lcr_top_func.sdc
	@: > $(VIEWS_DIR)/bad/lcr_top_slow.lib
	@echo "view check on an empty timing view, which must fail"
	@if $(PYTHON_EXE) tests/check_views.py $(VIEWS_DIR)/bad/lcr_top_func.sdc $(VIEWS_DIR)/bad/lcr_top_slow.lib \
	    > $(VIEWS_DIR)/bad/check.log 2>&1; then \
	  cat $(VIEWS_DIR)/bad/check.log; echo "FAIL: the bad case passed"; exit 1; \
	elif grep -q '^FAIL .*lcr_top_slow.lib.*empty' $(VIEWS_DIR)/bad/check.log \
	    && grep -q '^PASS .*lcr_top_func.sdc' $(VIEWS_DIR)/bad/check.log; then \
	  grep -E '^(PASS|FAIL)' $(VIEWS_DIR)/bad/check.log; echo "PASS: the bad case failed as expected"; \
	else \
	  cat $(VIEWS_DIR)/bad/check.log; echo "FAIL: the bad case failed for another reason"; exit 1; \
	fi

# clock report from the flat timing of func at every corner
# Name the sign-off runs that flat timing read, for example
# make clock-report SLICE_RUN_NAME=slice-f5 TOP_RUN_NAME=top-f7
CLOCK_FLAT_DIR ?= $(FLAT_DIR)
clock-report:
	@test -n '$(SLICE_RUN_NAME)' -a -n '$(TOP_RUN_NAME)' || { echo "FAIL: set SLICE_RUN_NAME and TOP_RUN_NAME"; exit 1; }
	$(PYTHON_EXE) tests/clock_report.py --flat $(CLOCK_FLAT_DIR) --slice-run $(SLICE_RUN_NAME) \
	  --top-run $(TOP_RUN_NAME) --out doc/clock_report.rst

# The bad case keeps only the header of the TT table and must fail on it
clock-report-bad:
	@rm -rf $(VIEWS_DIR)/bad_clock && mkdir -p $(VIEWS_DIR)/bad_clock
	@for corner in SS TT FF; do \
	  test -s $(CLOCK_FLAT_DIR)/func_$${corner}_clock.tsv || { echo "FAIL: no $(CLOCK_FLAT_DIR)/func_$${corner}_clock.tsv, run flat timing first"; exit 1; }; \
	  cp $(CLOCK_FLAT_DIR)/func_$${corner}_clock.tsv $(VIEWS_DIR)/bad_clock/; \
	done
	@grep '^#' $(CLOCK_FLAT_DIR)/func_TT_clock.tsv > $(VIEWS_DIR)/bad_clock/func_TT_clock.tsv
	@echo "clock report without the TT figures, which must fail"
	@if $(PYTHON_EXE) tests/clock_report.py --flat $(VIEWS_DIR)/bad_clock --slice-run bad --top-run bad \
	    --out $(VIEWS_DIR)/bad_clock/clock_report.rst > $(VIEWS_DIR)/bad_clock/check.log 2>&1; then \
	  cat $(VIEWS_DIR)/bad_clock/check.log; echo "FAIL: the bad case passed"; exit 1; \
	elif grep -q '^FAIL .*func_TT_clock.tsv' $(VIEWS_DIR)/bad_clock/check.log; then \
	  grep FAIL $(VIEWS_DIR)/bad_clock/check.log; echo "PASS: the bad case failed as expected"; \
	else \
	  cat $(VIEWS_DIR)/bad_clock/check.log; echo "FAIL: the bad case failed for another reason"; exit 1; \
	fi

# Pictures of the routed levels and of their cells for the documents, 900
# pixels tall
.PHONY: doc-images
doc-images: $(BUILD)/lcr_slice/6_final.odb $(BUILD)/lcr_top/6_final.odb
	@env $(lcr_slice_ENV) IMAGE_DEF='$(BUILD)/lcr_slice/6_final.def' IMAGE_PNG=doc/images/lcr_slice_routed.png \
	  IMAGE_RESOLUTION=0.278 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/doc_image_slice.log 2>&1
	@env $(lcr_top_ENV) IMAGE_DEF='$(BUILD)/lcr_top/6_final.def' IMAGE_PNG=doc/images/lcr_top_routed.png \
	  IMAGE_RESOLUTION=0.592 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/doc_image_top.log 2>&1
	$(PYTHON_EXE) flow/common/placement_picture.py --def $(BUILD)/lcr_slice/6_final.def \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(lcr_slice_MACRO_LEFS) --out doc/images/lcr_slice_placed.png > $(BUILD)/doc_image_slice_placed.log
	$(PYTHON_EXE) flow/common/placement_picture.py --def $(BUILD)/lcr_top/6_final.def \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(lcr_top_MACRO_LEFS) --out doc/images/lcr_top_placed.png > $(BUILD)/doc_image_top_placed.log
	@file doc/images/lcr_slice_routed.png doc/images/lcr_top_routed.png doc/images/lcr_slice_placed.png doc/images/lcr_top_placed.png

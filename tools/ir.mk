# Static IR estimate of a stage's database, at TT with a fixed activity
# make ir-estimate-LEVEL [IR_STAGE=3_place]

IR_STAGE ?= 3_place
IR_ACTIVITY ?= 0.2
lcr_slice_IR_MACRO_LIBS = $(lcr_slice_MACRO_LIBS)
lcr_slice_IR_BLOCK_POWER =
lcr_top_IR_MACRO_LIBS = $(SLICE_VIEWS)/lcr_slice_typical.lib
lcr_top_IR_BLOCK_POWER = lcr_slice=0.164

ir-estimate-%:
	@mkdir -p $(BUILD)/$*/ir_$(IR_STAGE)
	env $($*_ENV) TYPICAL_LIBS='$(TYPICAL_LIBS)' MACRO_LIBS='$($*_IR_MACRO_LIBS)' \
	  IR_DB=$(BUILD)/$*/$(IR_STAGE).odb IR_OUT=$(BUILD)/$*/ir_$(IR_STAGE) IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_BLOCK_POWER='$($*_IR_BLOCK_POWER)' THREADS=$(THREADS) \
	  $(PNR_RUN) tools/ir_estimate.tcl 2>&1 | tee $(BUILD)/$*/ir_$(IR_STAGE)/estimate.log | grep -E "^(IR estimate|block power)|Worstcase|Percentage|Total power|ERROR"

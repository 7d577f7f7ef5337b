# ASAP7 kit files

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef

# slow corner, LVT
SLOW_LIBS := \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

# fast corner, LVT
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# typical corner, LVT
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))

# Small cells are barred to ease routing. Plain flops without a scan twin
# (DFFHQx4 and the falling-edge ones) are barred, because the scan swap
# replaces every plain flop by SDFHx1.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*

TAP_CELL := TAPCELL_ASAP7_75t_L
SCAN_CELL := SDFHx1_ASAP7_75t_L
PORT_BUFFER := BUFx2_ASAP7_75t_L
FILL_CELLS := FILLER_ASAP7_75t_L,FILLERxp5_ASAP7_75t_L
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# layout streams
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_ALLOW_EMPTY := fakeregfile_.*

# Slice settings

# sources and constraints
lcr_slice_RTL := rtl/lcr_pkg.sv $(filter-out rtl/lcr_pkg.sv rtl/lcr_top.sv rtl/lcr_spine%.sv,$(sort $(wildcard rtl/*.sv)))
lcr_slice_BLACKBOXES :=
lcr_slice_MACROS := fakeregfile_128x64 fakeregfile_64x64
lcr_slice_SDC := constraints/lcr_slice_func.sdc
lcr_slice_SDC_FILES := $(filter-out %_flow.sdc,$(sort $(wildcard constraints/lcr_slice_*.sdc)))
lcr_slice_LATE_SDC := constraints/lcr_slice_flow.sdc

# floorplan, scan and placement
lcr_slice_SETTINGS := \
  CORE_UTILIZATION=0.56 \
  CELL_GROWTH=1.43 \
  CORE_HEIGHT=250.02 \
  CORE_WIDTH=100.98 \
  MACRO_CHANNEL=6 \
  MACRO_GAP=0.288 \
  MACRO_STRAP_WIDTH=0.312 \
  MACRO_STRAP_SPACING=0.648 \
  MACRO_STRAP_PITCH=1.92 \
  MACRO_STRAP_OFFSET=0.5 \
  COLUMN_STRAP_GAP=1.4 \
  ROW_END_STRAP_GAP=0.5 \
  INNER_BAND=10 \
  INNER_BAND_DENSITY=10 \
  TAP_DISTANCE=25 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M6 \
  SCAN_SKIP=*_sync.stage1* \
  SCAN_GROUPS=clk:0-15,ring_clk:16 \
  PLACE_DENSITY=0.70

# clock tree, hold repair and routing
# The register files' clock pins are aimed at the register mean itself
# (MACRO_CLOCK_LEAD=0). Aimed 10 ps ahead, they stood 2.7 to 16.6 ps ahead
# at SS after the tree and 13.3 to 27.6 ps ahead in the final report of run
# slice-f8, against the plan's 20 ps: routing moves the register mean about
# 10 ps later than the macro tree.
# Hold repair aims at 2 ps (HOLD_MARGIN). Aimed at 1 ps, the flow's final
# report of slice-f9 read +1.6 ps where sign-off, one corner a session, read
# -0.03 ps on a register-file write data pin at FF; aimed at 3 ps with the
# trim at 6 ps, hold buffers took 7.05% of cell area. The hold trim keeps
# 4 ps (HOLD_TRIM_MARGIN), and 6 ps on chains behind input ports
# (HOLD_TRIM_PORT_MARGIN), which the top times across its own clock
# variation: with 4 ps there (slice-f10) the top took 7,597 hold buffers,
# 9.94% of its cell area (top-f13), against 4,918 and 6.31% on slice-f9's
# 6 ps; with 10 ps (slice-f11) it missed setup by 20 ps (top-f14).
lcr_slice_LATE_SETTINGS := \
  MIN_CLOCK_LAYER=M5 \
  CLOCK_WIRE_LAYER=M5 \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_BUFFERS=BUFx8_ASAP7_75t_L,BUFx12f_ASAP7_75t_L \
  CTS_MAX_SKEW=30 \
  CTS_CLUSTER_SIZE=24 \
  CTS_CLUSTER_DIAMETER=15 \
  MACRO_CLOCK_PINS=rclk,wclk \
  MACRO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L \
  MACRO_CLOCK_LEAD=0 \
  MACRO_CLOCK_REACH=120 \
  MACRO_CLOCK_TRIES=8 \
  MACRO_CLOCK_SIZES=BUFx2_ASAP7_75t_L,BUFx3_ASAP7_75t_L,BUFx4f_ASAP7_75t_L,BUFx6f_ASAP7_75t_L,BUFx8_ASAP7_75t_L,BUFx10_ASAP7_75t_L,BUFx12f_ASAP7_75t_L,BUFx16f_ASAP7_75t_L \
  SCAN_ORDER_WINDOW=32 \
  HOLD_MARGIN=2 \
  HOLD_CELLS=HB1xp67_ASAP7_75t_L,HB2xp67_ASAP7_75t_L,HB3xp67_ASAP7_75t_L,HB4xp67_ASAP7_75t_L \
  HOLD_BUFFER_NAMES=hold* \
  HOLD_TRIM_MARGIN=4 \
  HOLD_TRIM_PORT_MARGIN=6 \
  ROUTING_ADJUSTMENT=0.25

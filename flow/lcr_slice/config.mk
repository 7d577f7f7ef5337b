# Slice settings

# sources and constraints
lcr_slice_RTL := rtl/lcr_pkg.sv $(filter-out rtl/lcr_pkg.sv rtl/lcr_top.sv rtl/lcr_spine%.sv,$(sort $(wildcard rtl/*.sv)))
lcr_slice_BLACKBOXES :=
lcr_slice_MACROS := fakeregfile_128x64 fakeregfile_64x64
lcr_slice_SDC := constraints/lcr_slice_func.sdc
lcr_slice_SDC_FILES := $(sort $(wildcard constraints/lcr_slice_*.sdc))

# floorplan, scan and placement
lcr_slice_SETTINGS := \
  CORE_UTILIZATION=0.56 \
  CORE_HEIGHT=250.02 \
  MACRO_CHANNEL=6 \
  INNER_BAND=10 \
  INNER_BAND_DENSITY=10 \
  TAP_DISTANCE=25 \
  MIN_ROUTING_LAYER=M2 \
  MAX_ROUTING_LAYER=M6 \
  SCAN_SKIP=*_sync.stage1* \
  SCAN_GROUPS=clk:0-15,ring_clk:16 \
  PLACE_DENSITY=0.70

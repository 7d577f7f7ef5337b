# Floorplan stage

source $env(FLOW_DIR)/common/libraries.tcl
set build_dir $env(BUILD_DIR)

# Read the netlist and constraints
read_verilog $build_dir/1_synth.v
link_design $env(LEVEL)
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl

# Outline, macros, pins, grid and taps
source $env(FLOW_DIR)/$env(LEVEL)/floorplan.tcl

# Swap plain flops for scan flops
source $env(FLOW_DIR)/common/scan_swap.tcl

# Check and save
report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def

# Global route stage

source $env(FLOW_DIR)/common/corners.tcl
set build_dir $env(BUILD_DIR)

# Read the clock tree
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set level_script $env(FLOW_DIR)/$env(LEVEL)/route.tcl
if {[file exists $level_script]} {
    source $level_script
}
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
    -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTING_ADJUSTMENT)

# Route on the gcell grid
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# Find the register mean again on the routed wires
# The constraints were read before any wire was known, which put the port
# budgets' reference register about 17 ps off the mean at SS.
read_sdc $env(SDC)
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only

# Repair on the routed wires
repair_design
repair_timing -setup -skip_pin_swap

# Keep hold cells off the port buffers
source $env(FLOW_DIR)/common/port_buffers.tcl
set port_cells [port_buffers]
set_dont_touch $port_cells
unset_dont_use [split $env(HOLD_CELLS) ,]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
unset_dont_touch $port_cells
detailed_placement
check_placement -verbose
global_connect

# Route the repaired cells
global_route -congestion_report_file $build_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# Report at global route
report_design_area
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/5_1_grt_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build_dir/5_1_grt_hold.rpt
source $env(FLOW_DIR)/common/clock_report.tcl
write_clock_report $build_dir/5_1_grt_clock.rpt
source $env(FLOW_DIR)/common/cell_report.tcl

# Save
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def

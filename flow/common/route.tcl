# Detailed route stage

source $env(FLOW_DIR)/common/corners.tcl
set build_dir $env(BUILD_DIR)

# Read the global route
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set level_script $env(FLOW_DIR)/$env(LEVEL)/route.tcl
if {[file exists $level_script]} {
    source $level_script
}
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
    -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)

# Check antennas on the guides
# ASAP7 has no antenna rules, so this finds nothing there and no diode is
# placed.
check_antennas

# Route in detail
set route_options [list -output_drc $build_dir/5_route_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
    -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1]
if {[file exists $env(PNR_HOOKS)/route.tcl]} {
    source $env(PNR_HOOKS)/route.tcl
}
detailed_route {*}$route_options

# Fill the rows
filler_placement [split $env(FILL_CELLS) ,]
global_connect
check_placement -verbose

# Report on routed estimates
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns
source $env(FLOW_DIR)/common/cell_report.tcl

# Save
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

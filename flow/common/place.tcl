# Placement stage

source $env(FLOW_DIR)/common/libraries.tcl
set build_dir $env(BUILD_DIR)

# Read the floorplan
read_db $build_dir/2_floorplan.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# Place once for the scan order
global_placement -density $env(PLACE_DENSITY)

# Stitch the chains
source $env(FLOW_DIR)/common/scan_stitch.tcl
write_db $build_dir/3_1_scan.odb

# Buffer the ports
# buffer_ports leaves out the inputs under case analysis, so scan_en and
# test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $env(PORT_BUFFER)
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $env(PORT_BUFFER) -net [$net getName] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Level parts
set level_script $env(FLOW_DIR)/$env(LEVEL)/place.tcl
if {[file exists $level_script]} {
    source $level_script
}

# Place for timing and repair
global_placement -timing_driven -density $env(PLACE_DENSITY)
repair_design -case_ports
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Join new cells to the supplies
global_connect

# Report at the slow corner, ideal clocks
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/3_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/3_place_hold.rpt

# Save
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# Final stage

source $env(FLOW_DIR)/common/corners.tcl
set build_dir $env(BUILD_DIR)

# Read the routed design
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/common/cut_resistance.tcl
set level_script $env(FLOW_DIR)/$env(LEVEL)/route.tcl
if {[file exists $level_script]} {
    source $level_script
}

# Extract as sign-off does
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
source $env(FLOW_DIR)/common/extract.tcl
extract_as_signoff $build_dir/6_final.spef

# Annotate both corners and find the register mean again
# In a session with two corners, extraction leaves the timer without
# parasitics (every driver unannotated), so the written parasitics are read
# back for each corner before the constraints place the port budgets.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
read_sdc $env(SDC)
report_parasitic_annotation

# Report at both corners
report_design_area
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay max -corner fast -format slack_only
report_tns

# Write the worst slacks for the routed checks
set summary [open $build_dir/6_final_slack.txt w]
puts $summary [format "setup_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "hold_ps %.1f" [sta::worst_slack -min]]
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/6_final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_limits.rpt
source $env(FLOW_DIR)/common/clock_report.tcl
write_clock_report $build_dir/6_final_clock.rpt
source $env(FLOW_DIR)/common/cell_report.tcl

# Write the hand-off views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $env(TAP_CELL) {*}[split $env(FILL_CELLS) ,]] $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

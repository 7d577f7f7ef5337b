# Clock tree stage

source $env(FLOW_DIR)/common/corners.tcl
set build_dir $env(BUILD_DIR)

# Read the placement
read_db $build_dir/3_place.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
    -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)

# Price clock wires as the layer they take
# The platform's clock value (51 ohm/um) is about M2's, while the tree is
# routed on M5 and above at a third of that.
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)

# Take the macro clock pins off the clock nets
# The tree builder would give the macros a tree of their own, about 150 ps
# ahead of the registers. They are hung on the register tree afterwards.
set macro_clock_pins {}
if {[info exists env(MACRO_CLOCK_PINS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [split $env(MACRO_CLOCK_PINS) ,] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "macro clock pins off the tree: [llength $macro_clock_pins]"
}

# Level additions ahead of the tree
set level_script $env(FLOW_DIR)/$env(LEVEL)/cts.tcl
if {[file exists $level_script]} {
    source $level_script
}

# Build the trees
set cts_options [list -root_buf $env(CTS_ROOT_BUFFER) -buf_list [split $env(CTS_BUFFERS) ,] \
    -sink_clustering_size $env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER)]
if {[file exists $env(PNR_HOOKS)/cts.tcl]} {
    source $env(PNR_HOOKS)/cts.tcl
}
clock_tree_synthesis {*}$cts_options

# Hang the macro clock pins on the register tree
if {[llength $macro_clock_pins]} {
    source $env(FLOW_DIR)/common/macro_clocks.tcl
}

write_db $build_dir/4_1_tree.odb

# Time with the tree
# The port budgets count from the mean register arrival, which the
# constraints find again once the tree is propagated.
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

# Order the scan chains by clock arrival
if {[info exists env(SCAN_ORDER_WINDOW)]} {
    source $env(FLOW_DIR)/common/scan_order.tcl
    estimate_parasitics -placement
}
report_clock_latency -digits 1

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap

# Keep hold cells off the port buffers
# A port buffer sized to a hold cell cost a traversal input its setup at SS.
source $env(FLOW_DIR)/common/port_buffers.tcl
set port_cells [port_buffers]
set_dont_touch $port_cells

# Free the delay cells for hold repair
# The kit's small cells are barred to ease routing, which also bars its
# hold buffers (HB*xp67). One of them replaces two or three plain buffers.
unset_dont_use [split $env(HOLD_CELLS) ,]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
unset_dont_touch $port_cells
detailed_placement
check_placement -verbose
global_connect

# Report
report_design_area
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/4_cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build_dir/4_cts_hold.rpt
source $env(FLOW_DIR)/common/clock_report.tcl
write_clock_report $build_dir/4_cts_clock.rpt
source $env(FLOW_DIR)/common/cell_report.tcl

# Save
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

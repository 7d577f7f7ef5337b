# Routed repair stage

source $env(FLOW_DIR)/common/corners.tcl
set build_dir $env(BUILD_DIR)

# Nets named in a router violation report
proc route_violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach {source} $sources {
                if {[regexp {^net:(.+)$} $source -> net_name]} {
                    lappend nets $net_name
                }
            }
        }
    }
    close $file
    return $nets
}

# Read the routed design
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
source $env(FLOW_DIR)/common/cut_resistance.tcl
set level_script $env(FLOW_DIR)/$env(LEVEL)/route.tcl
if {[file exists $level_script]} {
    source $level_script
}
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
    -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)

# Time on the extraction that sign-off runs
# In a session with two corners, extraction leaves the timer without
# parasitics, so they are written and read back for each corner before the
# constraints place the port budgets on the register mean.
source $env(FLOW_DIR)/common/extract.tcl
source $env(FLOW_DIR)/common/port_corrections.tcl
extract_as_signoff $build_dir/5_eco_in.spef
set signoff_spef $build_dir/5_eco_in.spef
foreach corner {slow fast} {
    read_spef -corner $corner $signoff_spef
}
read_sdc $env(SDC)
report_parasitic_annotation
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "routed slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Bring the block clock pins back to their lead
# The layout that the routed repair starts from is then 5_eco_lead.def, so
# that of an earlier run is removed first.
file delete -force $build_dir/5_eco_lead.def $build_dir/5_eco_lead.spef
if {[info exists env(CLOCK_LEAD_TOLERANCE)]} {
    source $env(FLOW_DIR)/common/clock_lead.tcl
}

# Measure the repair's own extraction against it
# The routed repair extracts for itself, and on port paths, which share no
# clock path, its extraction moved hold and setup by up to 8 ps against
# sign-off's. While the repair runs, each port's budget is shifted by that
# port's difference, and register endpoints within 30 ps of a miss get a
# clock pin margin of the slack that the repair's extraction reads over
# sign-off's: paths from a slice into the spine's registers met in the
# repair's extraction and missed setup by 3.1 ps in sign-off's (top-f20).
# The differences are measured again on the layout of each later repair.
measure_repair_corrections $signoff_spef $build_dir/5_eco_own.spef routed

# Take out hold buffers that the extracted wires do not need
set route_report [expr {[info exists lead_route_report] ? $lead_route_report : "$build_dir/5_route_drc.rpt"}]
set last_route_report $route_report
if {[info exists env(HOLD_TRIM_MARGIN)]} {
    source $env(FLOW_DIR)/common/hold_trim.tcl
    if {[llength $removed] || [llength $swapped]} {
        set route_report $build_dir/5_eco_trim_drc.rpt
        set last_route_report $route_report
        set signoff_spef $build_dir/5_eco_trim.spef
    }
}

# Repair only what fails
if {$setup_slack < 0 || $hold_slack < 0} {
    source $env(FLOW_DIR)/common/port_buffers.tcl
    set port_cells [port_buffers]
    set_dont_touch $port_cells
    unset_dont_use [split $env(HOLD_CELLS) ,]
    if {$signoff_spef ne "$build_dir/5_eco_in.spef"} {
        measure_repair_corrections $signoff_spef $build_dir/5_eco_own_trim.spef trimmed
    }
    remove_fillers
    read_sdc_corrected $env(SDC) $port_differences
    apply_endpoint_margins $endpoint_margins
    if {[file exists $env(PNR_HOOKS)/eco.tcl]} {
        source $env(PNR_HOOKS)/eco.tcl
    } else {
        global_route -start_incremental
        if {$setup_slack < 0} {
            repair_timing -setup -skip_pin_swap
        }
        if {$hold_slack < 0} {
            repair_timing -hold -hold_margin $env(HOLD_MARGIN)
        }
        detailed_placement
        global_connect
        global_route -end_incremental
        detailed_route -output_drc $build_dir/5_eco_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
            -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    }
    unset_dont_touch $port_cells
    remove_endpoint_margins $endpoint_margins
    set last_route_report $build_dir/5_eco_drc.rpt
    filler_placement [split $env(FILL_CELLS) ,]
    global_connect
    extract_as_signoff $build_dir/5_eco_out.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_eco_out.spef
    }
    read_sdc $env(SDC)
    report_parasitic_annotation
    puts [format "after repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} elseif {[llength [set route_violations [route_violation_nets $route_report]]]} {
    # Route again where the detailed route left violations
    # The nets named at each violation lose their wires and are routed
    # again with the rest held as they are.
    puts "routed slack met; [llength $route_violations] nets at router violations are routed again"
    remove_fillers
    set block [ord::get_db_block]
    foreach net_name [lsort -unique $route_violations] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $build_dir/5_eco_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
        -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    set last_route_report $build_dir/5_eco_drc.rpt
    filler_placement [split $env(FILL_CELLS) ,]
    global_connect
    extract_as_signoff $build_dir/5_eco_out.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_eco_out.spef
    }
    read_sdc $env(SDC)
    puts [format "after routing again: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    puts "nothing to repair"
}

# Trim again after the repair
# The routed repair of run top-f10 put 8,893 hold buffers on 1,327 endpoints
# to mend a worst hold slack of -5.2 ps, and its final layout kept 23 ps of
# hold slack at FF (78 at SS) behind hold buffers on traversal inputs that
# missed setup. So the chains are timed and trimmed again on the repaired
# layout's extracted wires, for up to HOLD_RETRIM rounds. The trim's
# reckoning can leave a few paths short once their wires are routed again
# (hold -3.7 ps at the top in run top-f10), so what fails after a trim is
# repaired once more, on corrections measured on that layout. A second round
# took out a hold buffer of 10 ps at FF that the repair before it had put on
# a traversal input missing setup by 0.5 ps at SS (trav1_in_record[1407]).
set rounds [expr {[info exists env(HOLD_RETRIM)] && [info exists env(HOLD_TRIM_MARGIN)] ? $env(HOLD_RETRIM) : 0}]
for {set round 1} {$round <= $rounds && $last_route_report eq "$build_dir/5_eco_drc.rpt"} {incr round} {
    source $env(FLOW_DIR)/common/hold_trim.tcl
    if {![llength $removed] && ![llength $swapped]} break
    set last_route_report $build_dir/5_eco_trim_drc.rpt
    if {[sta::worst_slack -min] >= 0 && [sta::worst_slack -max] >= 0} break
    measure_repair_corrections $build_dir/5_eco_trim.spef $build_dir/5_eco_own_round$round.spef round$round
    source $env(FLOW_DIR)/common/port_buffers.tcl
    set port_cells [port_buffers]
    set_dont_touch $port_cells
    remove_fillers
    read_sdc_corrected $env(SDC) $port_differences
    apply_endpoint_margins $endpoint_margins
    source $env(PNR_HOOKS)/eco.tcl
    unset_dont_touch $port_cells
    remove_endpoint_margins $endpoint_margins
    set last_route_report $build_dir/5_eco_drc.rpt
    filler_placement [split $env(FILL_CELLS) ,]
    global_connect
    extract_as_signoff $build_dir/5_eco_out.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_eco_out.spef
    }
    read_sdc $env(SDC)
    puts [format "after repair round %d: setup %.1f ps, hold %.1f ps" $round [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Trim the chains on paths that still miss setup
# The last repair can leave a traversal input short of setup behind a hold
# buffer that sign-off's extraction does not need: in top-f22, 26 inputs
# missed setup at SS by up to 0.23 ps with 12 to 21 ps of hold at FF, each
# behind a hold buffer of about 10 ps at FF. Only those chains are trimmed,
# so that few wires are routed again.
if {$rounds > 0 && [sta::worst_slack -max] < 0} {
    set ::trim_setup_misses 1
    source $env(FLOW_DIR)/common/hold_trim.tcl
    set ::trim_setup_misses 0
    if {[llength $removed] || [llength $swapped]} {
        set last_route_report $build_dir/5_eco_trim_drc.rpt
    }
}

# Keep the violation report of the last detailed route
if {![file exists $last_route_report]} {
    error "the last detailed route left no violation report at $last_route_report"
}
file copy -force $last_route_report $build_dir/5_eco_last_drc.rpt

# Save
write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

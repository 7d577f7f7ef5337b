# Block clock pin lead on the routed layout

# The tree puts each block clock pin MACRO_DELAY_LEAD ahead of the register
# mean on estimated wires. Detailed routing then moved the register mean
# against the pins by -3 ps in top-f24 and by +19 ps in top-f25, where the
# spine's paths into the slices and the traversal inputs missed setup by up
# to 14 ps. A pin that ends more than CLOCK_LEAD_TOLERANCE ahead of its
# target gets one more delay buffer, of the size that brings it nearest the
# target, and its nets are routed again before any repair.

proc lead_rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Measure the register mean at the slow corner
set lead_block [ord::get_db_block]
set lead_sum 0.0
set lead_count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set lead_sum [expr {$lead_sum + [lead_rise_arrival [get_full_name $pin]]}]
    incr lead_count
}
if {!$lead_count} {
    error "no registers on clk to measure the block clock lead against"
}
set lead_mean [expr {$lead_sum / $lead_count}]
set lead_target [expr {$lead_mean - $env(MACRO_DELAY_LEAD)}]
puts [format "routed register mean %.1f ps at SS, block clock pin target %.1f ps" $lead_mean $lead_target]

# Pick a buffer for each early pin
set lead_masters [lmap name [split $env(MACRO_DELAY_BUFFERS) ,] {[ord::get_db] findMaster $name}]
set lead_choices {}
foreach inst [$lead_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name [split $env(MACRO_DELAY_PINS) ,] {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [$inst getName]/$pin_name
        set before [lead_rise_arrival $pin]
        if {$before >= $lead_target - $env(CLOCK_LEAD_TOLERANCE)} {
            puts [format "block clock pin %s: %.1f ps, kept" $pin $before]
            continue
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set name [format "clock_lead_%s" [string map {/ _} [$inst getName]]]
        set best_master ""
        set best_error [expr {abs($before - $lead_target)}]
        foreach master $lead_masters {
            set buffer [odb::dbInst_create $lead_block $master $name]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set new_net [odb::dbNet_create $lead_block ${name}_net]
            $new_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $new_net
            $iterm connect $new_net
            set after [lead_rise_arrival $pin]
            $iterm connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $new_net
            if {abs($after - $lead_target) < $best_error} {
                set best_error [expr {abs($after - $lead_target)}]
                set best_master $master
            }
        }
        if {$best_master eq ""} {
            puts [format "block clock pin %s: %.1f ps, no buffer brings it nearer" $pin $before]
            continue
        }
        lappend lead_choices [list $iterm $best_master $name $before]
    }
}

# Insert the buffers, then place and route them
# Only the nets into and out of each new buffer lose their wires; the
# placer moves what overlaps the buffers.
if {[llength $lead_choices]} {
    remove_fillers
    global_route -start_incremental
    set lead_nets {}
    foreach choice $lead_choices {
        lassign $choice iterm master name before
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set buffer [odb::dbInst_create $lead_block $master $name]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $lead_block ${name}_net]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        $iterm connect $new_net
        lappend lead_nets $net $new_net
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        puts [format "block clock pin %s: %.1f ps, now %.1f ps with %s" $pin $before [lead_rise_arrival $pin] \
            [$master getName]]
    }
    detailed_placement
    global_connect
    foreach net $lead_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set lead_route_report $build_dir/5_eco_lead_drc.rpt
    detailed_route -output_drc $lead_route_report -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
        -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    filler_placement [split $env(FILL_CELLS) ,]
    global_connect
    set signoff_spef $build_dir/5_eco_lead.spef
    extract_as_signoff $signoff_spef
    write_def $build_dir/5_eco_lead.def
    foreach corner {slow fast} {
        read_spef -corner $corner $signoff_spef
    }
    read_sdc $env(SDC)
    report_parasitic_annotation
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    puts [format "slack after the clock lead: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

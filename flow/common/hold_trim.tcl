# Hold buffer trim

# Hold repair before routing works on estimated wires, and on the routed
# slice of run slice-f5 the traversal inputs kept about 29 ps of hold slack
# at FF behind two or three hold buffers each. Every chain of hold buffers is
# timed here on the extracted wires, at both corners, and buffers are taken
# out while the worst path through the chain keeps HOLD_TRIM_MARGIN at each.
# Their wires are then routed again. Chains on paths to output ports stay,
# because the top adds its own clock variation to their hold at its pins.

proc hold_pin {cell direction} {
    return [get_pins -of_objects $cell -filter "direction == $direction"]
}

proc single_hold_load {net} {
    global is_hold
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
        return ""
    }
    set instance [get_full_name [get_cells -of_objects $loads]]
    if {[dict exists $is_hold $instance]} {
        return $instance
    }
    return ""
}

# Collect the chains
set hold_cells [get_cells -quiet $env(HOLD_BUFFER_NAMES)]
set is_hold [dict create]
foreach cell $hold_cells {
    dict set is_hold [get_full_name $cell] 1
}
set chains {}
foreach cell $hold_cells {
    set input_net [get_nets -of_objects [hold_pin $cell input]]
    set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    if {[llength $driver] && [dict exists $is_hold [get_full_name [get_cells -of_objects $driver]]]} {
        continue
    }
    set chain [list [get_full_name $cell]]
    while {[set next [single_hold_load [get_nets -of_objects [hold_pin [lindex $chain end] output]]]] ne ""} {
        lappend chain $next
    }
    lappend chains $chain
}
puts "hold trim: [llength $hold_cells] hold buffers in [llength $chains] chains"

# Time the chains
# Each buffer's delay at a corner is read off the worst path through the
# chain's end.
set margin [expr {$env(HOLD_TRIM_MARGIN) * 1e-12}]
set removed {}
set swapped {}
set kept_pins {}
set timed 0
set usable {}
set observed [dict create]
foreach chain $chains {
    set end_pin [hold_pin [get_cells [lindex $chain end]] output]
    set fits 1
    foreach corner {fast slow} {
        set path_end [find_timing_paths -through $end_pin -path_delay min -corner $corner -group_path_count 1]
        if {![llength $path_end] || [$path_end is_output_delay]} {
            set fits 0
            break
        }
        set room($chain,$corner) [expr {[$path_end slack] - $margin}]
        # Chains behind an input port keep HOLD_TRIM_PORT_MARGIN, since the
        # level above adds its own clock variation to their hold at its pins.
        if {[info exists env(HOLD_TRIM_PORT_MARGIN)] && [[get_property $path_end startpoint] is_top_level_port]} {
            set room($chain,$corner) [expr {[$path_end slack] - $env(HOLD_TRIM_PORT_MARGIN) * 1e-12}]
        }
        set arrival [dict create]
        foreach point [$path_end points] {
            dict set arrival [get_full_name [$point pin]] [$point arrival]
        }
        foreach name $chain {
            set cell [get_cells $name]
            set a [get_full_name [hold_pin $cell input]]
            set y [get_full_name [hold_pin $cell output]]
            if {![dict exists $arrival $a] || ![dict exists $arrival $y]} {
                set fits 0
                break
            }
            set delay($name,$corner) [expr {[dict get $arrival $y] - [dict get $arrival $a]}]
            dict lappend observed [list [get_property $cell ref_name] $corner] $delay($name,$corner)
        }
    }
    incr timed
    # A trim of the paths that miss setup takes only chains on them
    if {$fits && [info exists ::trim_setup_misses] && $::trim_setup_misses} {
        set setup_end [find_timing_paths -through $end_pin -path_delay max -corner slow -group_path_count 1]
        if {[llength $setup_end] != 1 || [$setup_end slack] >= 0} {
            set fits 0
        }
    }
    if {$fits} {
        lappend usable $chain
    }
}

# Shortest delay of each hold cell at each corner
# A cell put in for a larger one is counted at the shortest delay that any
# cell of its kind shows here, so that the hold slack it leaves is at least
# the one reckoned.
set fastest [dict create]
dict for {key delays} $observed {
    dict set fastest $key [lindex [lsort -real $delays] 0]
}
set smaller_cells [dict create]
set hold_masters [split $env(HOLD_CELLS) ,]
for {set i 0} {$i < [llength $hold_masters]} {incr i} {
    dict set smaller_cells [lindex $hold_masters $i] [lreverse [lrange $hold_masters 0 [expr {$i - 1}]]]
}

# Choose the buffers to take out, then the ones to make smaller
# The longest delays go first. A buffer that does not fit the room whole is
# replaced by a smaller hold cell where the delay it gives up fits, since
# whole cells left 15 to 20 ps of hold slack at FF on the slice's traversal
# inputs in run slice-f9.
foreach chain $usable {
    set order [lsort -real -decreasing -index 1 [lmap name $chain {list $name $delay($name,fast)}]]
    set taken 0
    foreach entry $order {
        set name [lindex $entry 0]
        if {$delay($name,fast) <= $room($chain,fast) && $delay($name,slow) <= $room($chain,slow)} {
            set room($chain,fast) [expr {$room($chain,fast) - $delay($name,fast)}]
            set room($chain,slow) [expr {$room($chain,slow) - $delay($name,slow)}]
            lappend removed $name
            incr taken
            continue
        }
        set master [get_property [get_cells $name] ref_name]
        if {![dict exists $smaller_cells $master]} continue
        foreach smaller [dict get $smaller_cells $master] {
            if {![dict exists $fastest [list $smaller fast]] || ![dict exists $fastest [list $smaller slow]]} continue
            set saved_fast [expr {$delay($name,fast) - [dict get $fastest [list $smaller fast]]}]
            set saved_slow [expr {$delay($name,slow) - [dict get $fastest [list $smaller slow]]}]
            if {$saved_fast > 0 && $saved_fast <= $room($chain,fast) && $saved_slow <= $room($chain,slow)} {
                set room($chain,fast) [expr {$room($chain,fast) - $saved_fast}]
                set room($chain,slow) [expr {$room($chain,slow) - $saved_slow}]
                lappend swapped [list $name $smaller]
                incr taken
                break
            }
        }
    }
    if {!$taken} continue

    # Note the pins whose nets change
    set head_input [get_nets -of_objects [hold_pin [get_cells [lindex $chain 0]] input]]
    set driver [get_pins -quiet -of_objects $head_input -filter "direction == output"]
    if {[llength $driver]} {
        lappend kept_pins [get_full_name $driver]
    } else {
        lappend kept_pins [get_full_name [get_ports -of_objects $head_input]]
    }
    foreach name $chain {
        lappend kept_pins [get_full_name [hold_pin [get_cells $name] output]]
    }
}
puts "hold trim: $timed chains timed, [llength $removed] buffers to take out and [llength $swapped] to make smaller with $env(HOLD_TRIM_MARGIN) ps kept"

# Take them out and route their nets again
# remove_buffers with an empty list would strip every buffer, clock tree
# included, so it runs only with names.
if {[llength $removed] || [llength $swapped]} {
    remove_fillers
    global_route -start_incremental
    if {[llength $removed]} {
        remove_buffers [get_cells $removed]
    }
    # A smaller cell keeps the larger one's origin, so it stays on its sites.
    set block [ord::get_db_block]
    foreach swap $swapped {
        lassign $swap name smaller
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $smaller]]} {
            error "hold trim could not make $name a $smaller"
        }
    }
    set block [ord::get_db_block]
    set rerouted 0
    set touched {}
    foreach pin_name $kept_pins {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $pin_name]
        }
        if {[llength $pin]} {
            lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
        }
    }
    foreach net [lsort -unique $touched] {
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "hold trim: $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/5_eco_trim_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
        -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    filler_placement [split $env(FILL_CELLS) ,]
    global_connect
    extract_as_signoff $build_dir/5_eco_trim.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/5_eco_trim.spef
    }
    read_sdc $env(SDC)
    set setup_slack [sta::worst_slack -max]
    set hold_slack [sta::worst_slack -min]
    puts [format "after hold trim: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

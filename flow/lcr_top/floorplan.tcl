# Top floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the slices
# Each copy keeps its orientation, so that its outer edge faces the die edge
# and its inner-edge pins face the spine.
set orientations {u_slice_nw R0 u_slice_sw MX u_slice_ne MY u_slice_se R180}
set slice_master ""
foreach {name orientation} $orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slice $name is missing from the netlist"
    }
    set slice($name) $inst
    set slice_master [$inst getMaster]
}
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Size the die
# West to east: edge band, west slices, spine, east slices, edge band. South
# to north: south band, south slices, channel, north slices, north band.
set edge $env(EDGE_BAND)
set spine $env(SPINE_WIDTH)
set channel $env(SLICE_CHANNEL)
set die_width [expr {2 * $edge + 2 * $slice_width + $spine}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {$env(SOUTH_BAND) + 2 * $slice_height + $channel + $env(NORTH_BAND)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $env(FLOW_DIR)/common/tracks.tcl

# Collect the track grids of the slice pin layers
set pin_layers {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
set pin_layers [dict keys $pin_layers]
foreach layer $pin_layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set track_origin($layer) [lindex [$grid getGridPatternY 0] 0]
    set track_pitch($layer) [lindex [$grid getGridPatternY 0] 2]
}
puts "slice pins on [join [lsort $pin_layers] {, }]"

# Measure how far a copy's pins miss the tracks
# Every pin of a layer sits on the slice's own track, so one pin per layer
# stands for all. A copy flipped about the x axis lands its pins at
# bottom + height - y instead of bottom + y.
foreach layer $pin_layers {
    foreach mterm [$slice_master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {[[$box getTechLayer] getName] ne $layer} continue
        set sample($layer) [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
}
proc track_miss {bottom flipped} {
    global sample track_origin track_pitch slice_master
    set worst 0
    foreach layer [array names sample] {
        if {$flipped} {
            set y [expr {$bottom + [$slice_master getHeight] - $sample($layer)}]
        } else {
            set y [expr {$bottom + $sample($layer)}]
        }
        set miss [expr {($y - $track_origin($layer)) % $track_pitch($layer)}]
        set miss [expr {min($miss, $track_pitch($layer) - $miss)}]
        set worst [expr {max($worst, $miss)}]
    }
    return $worst
}

# Place the slices
# Each copy's bottom edge is moved up by at most 0.4 um from its band, to the
# position where its pins miss the top's tracks least. With the M6 track
# offset of both levels, flipped and unflipped copies alike meet the M4 and
# M6 tracks exactly, and a copy that still misses stops the floorplan.
set south_bottom $env(SOUTH_BAND)
set north_bottom [expr {$env(SOUTH_BAND) + $slice_height + $channel}]
set west_left $edge
set east_left [expr {$die_width - $edge - $slice_width}]
set positions [list \
    u_slice_nw $west_left $north_bottom 0 \
    u_slice_sw $west_left $south_bottom 1 \
    u_slice_ne $east_left $north_bottom 0 \
    u_slice_se $east_left $south_bottom 1]
foreach {name left bottom flipped} $positions {
    set left [expr {round($left / $site_width) * $site_width}]
    set start [expr {round($bottom * $dbu)}]
    set best_bottom $start
    set best_miss [track_miss $start $flipped]
    for {set candidate $start} {$candidate <= $start + 0.4 * $dbu} {incr candidate} {
        set miss [track_miss $candidate $flipped]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best_bottom $candidate
        }
    }
    if {$best_miss != 0} {
        error [format "slice %s misses the tracks by %d nm at best" $name [expr {round($best_miss * 1000.0 / $dbu)}]]
    }
    set bottom [expr {$best_bottom / double($dbu)}]
    place_macro -macro_name $name -location [list $left $bottom] -orientation [dict get $orientations $name] -exact
    $slice($name) setPlacementStatus FIRM
    set slice_box($name) [list $left $bottom [expr {$left + $slice_width}] [expr {$bottom + $slice_height}]]
    puts [format "slice %-10s %-4s at %8.3f %8.3f, pins off track by up to %d nm" $name \
        [dict get $orientations $name] $left $bottom [expr {round($best_miss * 1000.0 / $dbu)}]]
}

# Keep the channels between the slices plain
# Nothing crosses them, so they take no logic. The blockages are soft, so
# that the taps of their rows stay legal and repair may still buffer there.
foreach {lower upper} {u_slice_sw u_slice_nw u_slice_se u_slice_ne} {
    set x1 [lindex $slice_box($lower) 0]
    set x2 [lindex $slice_box($lower) 2]
    set y1 [lindex $slice_box($lower) 3]
    set y2 [lindex $slice_box($upper) 1]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    puts [format "channel %s to %s: %.3f um" $lower $upper [expr {$y2 - $y1}]]
}

# Place taps
# The edge band rows are shorter than the tap distance, so the tap cell also
# serves as end cap and every row piece has a tap at each end.
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
    -halo_width_x $env(SLICE_HALO) -halo_width_y $env(SLICE_HALO)

# Build the power grid
# M7 straps cross the slices and take their M6 supply pins, and M8 and M9
# carry the supply over the die. Each edge band has one M7 strap a net, fed
# by every M8 strap, and M3 straps that join its short rows. The band's M7
# straps sit between the M3 straps, because an M3 strap under an M7 strap
# stops the M2 to M7 via stacks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach band_left [list 0 [expr {$die_width - $edge}]] {
    add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.99 -pitch 2.16 \
        -offset [expr {$band_left + 0.54}] -number_of_straps 2
}
set m7_offset [expr {$edge + 2.0}]
set m7_pairs [expr {int(($die_width - 2 * $m7_offset - 5.4 - 0.544) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset $m7_offset \
    -number_of_straps $m7_pairs
foreach band_left [list 0 [expr {$die_width - $edge}]] {
    set strap_centre [expr {$band_left + $env(BAND_STRAP_OFFSET)}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $edge -nets VDD -offset $strap_centre -number_of_straps 1
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $edge -nets VSS \
        -offset [expr {$strap_centre + 0.544 + $env(BAND_STRAP_SPACING)}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Double the M7 straps over the slices
# Sign-off gives each slice its 165 mW at TT at the slice's centre. With one
# M7 pair every 10.8 um the east slices dropped 2.32% on VDD and 2.25% on VSS
# in the sign-off of run top-f9, against the top's 2%. Over the slices a grid
# of their own keeps the core's straps and adds a strap midway between each
# two, so that one strap stands every 2.7 um, each net in pairs; an estimate
# at the floorplan with the sign-off's sheet and via resistances put the
# worst slice at 1.43% (VSS) against 2.32% before (the specification's power
# section). The spine keeps one pair every 10.8 um, since its M7 tracks carry
# the wires between the spine and the north and south slices. Each strap
# stands where the core grid's would, on the same net, so the two grids meet
# end to end at the slices' edges.
set column_x0 {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    dict lappend column_x0 [[$inst getBBox] xMin] [$inst getName]
}
set column 0
dict for {x0 names} $column_x0 {
    set area_x0 [expr {$x0 / double($dbu)}]
    define_pdn_grid -name slices_$column -voltage_domains CORE -macro -instances $names \
        -halo [lrepeat 4 $env(SLICE_HALO)]
    foreach {net shift} {VDD 0.0 VSS 2.7 VSS 5.4 VDD 8.1} {
        set centre [expr {$m7_offset + $shift}]
        while {$centre < $area_x0 + 0.5} { set centre [expr {$centre + 10.8}] }
        add_pdn_stripe -grid slices_$column -layer M7 -width 0.544 -pitch 10.8 -nets $net \
            -offset [expr {$centre - $area_x0}]
    }
    add_pdn_connect -grid slices_$column -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid slices_$column -layers {M7 M8}
    incr column
}
pdngen

# Thin the via stacks of the edge bands
# A stack from an M2 rail to a band's M7 strap blocks the M4 and M6 tracks
# at its own place, where traversal wires run level with their slice pins.
# Over the slices' height one stack a net is kept in every BAND_VIA_PITCH,
# on the rail farthest from any traversal pin, and the M3 straps carry the
# current of the rows between. The pitch is derived in the specification's
# power section.
set traversal_y {}
foreach name [array names slice] {
    foreach iterm [$slice($name) getITerms] {
        if {![string match trav_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend traversal_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set traversal_y [lsort -integer -unique $traversal_y]
proc pin_clearance {y} {
    global traversal_y
    set low 0
    set high [expr {[llength $traversal_y] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $traversal_y $middle] < $y} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    set best 1000000000
    foreach index [list [expr {$low - 1}] $low] {
        if {$index >= 0 && $index < [llength $traversal_y]} {
            set best [expr {min($best, abs([lindex $traversal_y $index] - $y))}]
        }
    }
    return $best
}
set band_spans {}
foreach band_left [list 0 [expr {$die_width - $edge}]] {
    set strap_centre [expr {$band_left + $env(BAND_STRAP_OFFSET)}]
    foreach centre [list $strap_centre [expr {$strap_centre + 0.544 + $env(BAND_STRAP_SPACING)}]] {
        lappend band_spans [list [expr {round(($centre - 0.272) * $dbu)}] [expr {round(($centre + 0.272) * $dbu)}]]
    }
}
set thin_low [expr {round($env(SOUTH_BAND) * $dbu)}]
set thin_high [expr {round(($die_height - $env(NORTH_BAND)) * $dbu)}]
set via_pitch [expr {round($env(BAND_VIA_PITCH) * $dbu)}]
set kept 0
set removed 0
foreach net_name {VDD VSS} {
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getBlockVia] eq "NULL"} continue
                set layer [[[$box getBlockVia] getBottomLayer] getName]
                if {$layer ni {M2 M3 M4 M5 M6}} continue
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M3 M4 M5 M6} || [$box getDY] > 200} continue
            }
            set x [$box xCenter]
            set y [$box yCenter]
            if {$y < $thin_low || $y > $thin_high} continue
            foreach span $band_spans {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    dict lappend stacks [list [lindex $span 0] $y] $box
                }
            }
        }
    }
    set windows {}
    dict for {place boxes} $stacks {
        lassign $place band y
        dict lappend windows [list $band [expr {($y - $thin_low) / $via_pitch}]] $y
    }
    dict for {window rails} $windows {
        set band [lindex $window 0]
        set best_y [lindex $rails 0]
        foreach y $rails {
            if {[pin_clearance $y] > [pin_clearance $best_y]} { set best_y $y }
        }
        foreach y $rails {
            if {$y == $best_y} {
                incr kept
                continue
            }
            foreach box [dict get $stacks [list $band $y]] {
                odb::dbSBox_destroy $box
            }
            incr removed
        }
    }
}
puts "edge band via stacks: $kept kept, $removed removed, one a net every $env(BAND_VIA_PITCH) um"

# Find the M7 straps that north and south pins must clear
# Only straps that reach the die's north or south edge count; those over the
# slices end at the slices' edges.
set m7_straps {}
set edge_reach [expr {round($env(SOUTH_BAND) * $dbu)}]
set north_reach [expr {round(($die_height - $env(NORTH_BAND)) * $dbu)}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box yMin] > $edge_reach && [$box yMax] < $north_reach} continue
            lappend m7_straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}
set m7_straps [lsort -unique -real -index 0 $m7_straps]

# List the pin slots across a stretch of a horizontal edge
# Pins stand two tracks apart on M5 (0.096 um) and M7 (0.128 um). Slots on
# both layers clear the M7 straps by three spacings: an M7 pin would touch
# the strap, and an M5 pin the M5 pads of the via stacks from the M2 rails
# up to the strap, which left 156 M5 spacing and short violations at the
# north and south edges of run top-r2.
proc clear_of_straps {x} {
    global m7_straps
    foreach strap $m7_straps {
        lassign $strap strap_low strap_high
        if {$x > $strap_low - 0.11 && $x < $strap_high + 0.11} {
            return 0
        }
    }
    return 1
}
proc edge_slots {low high} {
    set slots {}
    for {set x [expr {0.012 + ceil(($low - 0.012) / 0.096) * 0.096}]} {$x < $high} {set x [expr {$x + 0.096}]} {
        if {[clear_of_straps $x]} {
            lappend slots [list $x M5]
        }
    }
    for {set x [expr {0.016 + ceil(($low - 0.016) / 0.128) * 0.128}]} {$x < $high} {set x [expr {$x + 0.128}]} {
        if {[clear_of_straps $x]} {
            lappend slots [list $x M7]
        }
    }
    return [lsort -real -index 0 $slots]
}

# Place a row of pins centred on a stretch of a horizontal edge
proc place_edge_pins {names low high y} {
    set slots [edge_slots $low $high]
    if {[llength $names] > [llength $slots]} {
        error "[llength $names] pins need more than the [llength $slots] slots from $low to $high um"
    }
    set first [expr {([llength $slots] - [llength $names]) / 2}]
    set index $first
    foreach name $names {
        lassign [lindex $slots $index] x layer
        set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.24]
        incr index
    }
    puts [format "%d pins from %.2f to %.2f um at y %.2f" [llength $names] \
        [lindex $slots $first 0] [lindex $slots [expr {$index - 1}] 0] $y]
}

# Place the traversal pins level with the slice pins
# Every traversal port reaches exactly one slice pin, whose layer and height
# it takes, on the slice's outer edge of the die.
set traversal_count 0
foreach {name orientation} $orientations {
    set x [expr {[lsearch {u_slice_nw u_slice_sw} $name] >= 0 ? 0.12 : $die_width - 0.12}]
    foreach iterm [$slice($name) getITerms] {
        if {![string match trav_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            error "$name pin [[$iterm getMTerm] getName] does not reach exactly one port"
        }
        set bterm [lindex [$net getBTerms] 0]
        set mpin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$mpin_box getTechLayer] getName]
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list 0.24 $width]
        incr traversal_count
    }
}
puts "traversal pins: $traversal_count, level with their slice pins"

# Order the north pins
# Slots of slices 0 and 1 go west of the centre and those of slices 2 and 3
# east, bit by bit with issue beside hit, and the handshakes sit in the middle.
proc slot_pins {slices} {
    set names {}
    foreach slot $slices {
        for {set bit 0} {$bit < 128} {incr bit} {
            set index [expr {128 * $slot + $bit}]
            lappend names "issue_data\[$index\]" "hit_data\[$index\]"
        }
    }
    return $names
}
set north_pins [concat [slot_pins {1 0}] {issue_valid issue_ready hit_valid hit_ready} [slot_pins {2 3}]]
set centre [expr {$die_width / 2}]
place_edge_pins $north_pins [expr {$centre - $env(ISSUE_SPAN) / 2.0}] [expr {$centre + $env(ISSUE_SPAN) / 2.0}] \
    [expr {$die_height - 0.12}]

# Order the south pins
# Scan pins of the west slices go west, those of the east slices east, and
# the clocks, resets, test controls, ring and the spine's own chains sit in
# the middle of the spine.
proc chain_pins {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set ring_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend ring_pins "ring_in\[$bit\]" "ring_out\[$bit\]"
}
set south_pins [concat [chain_pins 0 33] [lrange $ring_pins 0 15] \
    {rst_n ring_rst_n clk scan_en test_mode ring_clk} [chain_pins 68 72] [lrange $ring_pins 16 end] [chain_pins 34 67]]
place_edge_pins $south_pins [expr {$centre - $spine / 2.0}] [expr {$centre + $spine / 2.0}] 0.12

# Every signal port must now have a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin place, among them [lrange $unplaced 0 4]"
}

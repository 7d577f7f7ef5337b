# Slice floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Set the outline
# The outline was fixed at RTL freeze, sized for the utilization target of
# the routed slice, with the synthesized cell area scaled by the growth that
# scan, port buffers, the clock tree and hold repair brought in run
# slice-g1. Later netlists keep it, so the width that the target asks for
# is only reported: recomputed, it grew by one site when a late RTL change
# added 3.6 um2 of cells.
set height $env(CORE_HEIGHT)
set width $env(CORE_WIDTH)
set final_cell_area [expr {$cell_area * $env(CELL_GROWTH)}]
set sized_width [expr {($final_cell_area + $macro_area) / $env(CORE_UTILIZATION) / $height}]
set sized_width [expr {ceil($sized_width / $site_width) * $site_width}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2; the utilization target asks for %.3f um" \
    $width $height $cell_area $macro_area $sized_width]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $env(FLOW_DIR)/common/tracks.tcl

# Sort the macros into columns
# Column one holds banks 0 and 1, column two banks 2 and 3. Each column
# stacks, from the bottom, the pool and queue halves of bits 63:0 and then
# those of bits 127:64, so that every macro sits beside its bit strips.
set slots {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {\[(\d+)\\?\][^\[]*u_(low|high)$} $name -> bank half]} {
        error "macro $name has no bank index or half in its path"
    }
    switch $master {
        fakeregfile_128x64 { set kind 0 }
        fakeregfile_64x64 { set kind 1 }
        default { error "macro $name of $master has no place in the slice" }
    }
    set column [expr {$bank / 2}]
    set row [expr {($half eq "high") * 4 + $kind * 2 + $bank % 2}]
    dict set slots $column $row $inst
}
foreach column {0 1} {
    if {[dict size [dict get $slots $column]] != 8} {
        error "macro column $column holds [dict size [dict get $slots $column]] macros, not 8"
    }
}

# Place the columns
# Pins face west, so every macro stays R0. Each column has a pin channel
# west of it and the inner band east of column two. A column's x is a whole
# number of sites and lies on an M5 track (0.012 um above a multiple of
# 0.048 um), since an M5 track that runs just inside the macros' M4 pins
# left 1,479 router violations along column one. A macro's y is kept on the
# M4 track pitch (0.048 um) so that its pins meet the tracks, and stacked
# macros stand MACRO_GAP apart, since macros 32 nm apart left M4 spacing
# violations between their obstructions that no wire could clear.
proc on_m5_track {x} {
    global site_width
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    while {abs(fmod($x - 0.012 + 1e-6, 0.048)) > 2e-6} {
        set x [expr {$x - $site_width}]
    }
    return $x
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set channel $env(MACRO_CHANNEL)
set gap $env(MACRO_GAP)
set column_x(1) [on_m5_track [expr {$width - $env(INNER_BAND) - $macro_width}]]
set column_x(0) [on_m5_track [expr {$column_x(1) - $channel - $macro_width}]]
set column_height 0.0
foreach row [lsort -integer [dict keys [dict get $slots 0]]] {
    set inst [dict get $slots 0 $row]
    set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
}
set column_height [expr {$column_height - $gap}]
set column_bottom [expr {($height - $column_height) / 2}]
foreach column {0 1} {
    set y $column_bottom
    foreach row [lsort -integer [dict keys [dict get $slots $column]]] {
        set inst [dict get $slots $column $row]
        set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
        place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        puts [format "macro %-40s column %d row %d at %.3f %.3f" [$inst getName] [expr {$column + 1}] $row $column_x($column) $y]
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
    }
    set column_top($column) [expr {$y - $gap}]
}

# Take the rows out of the pin channels
# The channels stay free of cells, taps and end caps included, so the rows
# are cut there before the taps go in.
cut_rows -halo_width_x 0.5 -halo_width_y 0.5
set channels {}
foreach column {0 1} {
    set channel_x2 [expr {round($column_x($column) * $dbu)}]
    set channel_x1 [expr {$channel_x2 - round($channel * $dbu)}]
    lappend channels [list $channel_x1 $channel_x2 [expr {round($column_bottom * $dbu)}] [expr {round($column_top($column) * $dbu)}]]
    create_blockage -region [list [expr {$channel_x1 / double($dbu)}] $column_bottom $column_x($column) $column_top($column)]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel channel_x1 channel_x2 channel_y1 channel_y2
        if {[$box xMax] <= $channel_x1 || [$box xMin] >= $channel_x2} continue
        if {[$box yMax] <= $channel_y1 || [$box yMin] >= $channel_y2} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set west_sites [expr {($channel_x1 - $x) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$x + int(ceil(double($channel_x2 - $x) / $step)) * $step}]
        set east_sites [expr {$sites - ($east_start - $x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
        }
        break
    }
}

# Place taps
# Rows under 14 um beside a macro get no tap between their ends, so the tap
# cell serves as end cap too, and every row piece has a tap at each end.
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
    -halo_width_x 0.5 -halo_width_y 0.5

# Cap the density of the inner band
# Only M6 crosses the macro columns, which gives about 3,400 tracks, so the
# band east of column two takes little more than its own logic. Left open,
# the placer filled it with datapath cells and 4,000 nets crossed. The cap
# stops short of the end caps, which the legalizer would count as overlaps.
set band_x1 [expr {$column_x(1) + $macro_width + 1.5}]
set band_x2 [expr {$width - 1.0}]
create_blockage -region [list $band_x1 $column_bottom $band_x2 $column_top(1)] -max_density $env(INNER_BAND_DENSITY)

# Build the power grid
# The M5 straps start 2.7 um in, so that their via stacks keep clear of the
# edge pins. M6 carries the slice's supply pins. VDD straps sit at the same pitch as
# the VSS ones, with one strap more, and the pattern is centred, so that a
# copy mirrored about the horizontal centre line lands on the same grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# Feed the rows beside the macro columns
# A core strap that crosses a column is dropped along its full height, which
# left the rows west of column one 5 um from the nearest strap; a macro
# clock buffer at its top edge dropped 1.08% on VDD in run slice-f6. A pair
# of straps on each side of each column serves those rows, where the macro
# clock buffers sit.
set column_straps {}
foreach column {0 1} {
    lappend column_straps [expr {$column_x($column) - $env(COLUMN_STRAP_GAP)}] \
        [expr {$column_x($column) + $macro_width + $env(COLUMN_STRAP_GAP) - 0.312}]
}
# The rows west of column one end at its pin channel, up to 5 um east of
# the nearest core strap; the macro clock leaf buffers that sit at those row
# ends dropped 1.13% on VSS in the sign-off of run slice-f10. One more pair
# stands ROW_END_STRAP_GAP inside the rows' ends.
lappend column_straps [expr {$column_x(0) - $env(MACRO_CHANNEL) - $env(ROW_END_STRAP_GAP) - 0.312}]
foreach strap_x $column_straps {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_x -number_of_straps 1
}
set strap_pitch 5.4
set strap_width 0.288
set vdd_straps [expr {int(($height - 2.0) / $strap_pitch) + 1}]
set vdd_first [expr {($height - ($vdd_straps - 1) * $strap_pitch) / 2}]
set vss_first [expr {$vdd_first + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_pitch -nets VDD \
    -offset $vdd_first -number_of_straps $vdd_straps
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $strap_pitch -nets VSS \
    -offset $vss_first -number_of_straps [expr {$vdd_straps - 1}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Feed the register files from dense M5 straps
# Each register file draws about 11 mA through its M4 supply rails, and the
# core straps, one pair every 5.4 um, left one or two cuts a rail. Straps of
# each net every 1.92 um put four on every macro, each with a V4 cut on
# every rail and a V5 array under every M6 strap.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width $env(MACRO_STRAP_WIDTH) -spacing $env(MACRO_STRAP_SPACING) \
    -pitch $env(MACRO_STRAP_PITCH) -offset $env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Trim the M4 pads of the register-file rail vias
# Rule M4.W.3 forbids a horizontal M4 shape whose height is an even multiple
# of the 24 nm minimum width. The vias from the M5 macro straps down to the
# register files' M4 rails take the rails' 96 nm height for their M4 pads,
# and the register files' own layouts draw no M4 there, so each pad stood
# alone at 96 nm. Each such via is replaced by a copy whose M4 pad is 24 nm
# lower, centred on the rail: 72 nm, three times the minimum, which still
# encloses the 24 nm cuts by 24 nm above and below.
set trimmed_vias [dict create]
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
            set pad_height 0
            foreach via_box [$via getBoxes] {
                if {[[$via_box getTechLayer] getName] eq "M4"} { set pad_height [$via_box getDY] }
            }
            set min_width [expr {round(0.024 * $dbu)}]
            if {$pad_height % (2 * $min_width) != 0} continue
            set name [$via getName]
            if {![dict exists $trimmed_vias $name]} {
                set copy [odb::dbVia_create $block ${name}_trimmed]
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    set y_low [$via_box yMin]
                    set y_high [$via_box yMax]
                    if {[$layer getName] eq "M4"} {
                        set y_low [expr {$y_low + $min_width / 2}]
                        set y_high [expr {$y_high - $min_width / 2}]
                    }
                    odb::dbBox_create $copy $layer [$via_box xMin] $y_low [$via_box xMax] $y_high
                }
                dict set trimmed_vias $name $copy
            }
            lassign [$box getViaXY] x y
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire [dict get $trimmed_vias $name] $x $y $shape
            incr trimmed
        }
    }
}
puts "register-file rail vias trimmed: $trimmed, of [dict size $trimmed_vias] kinds"
if {!$trimmed} {
    error "no register-file rail via found to trim"
}

# Find the M6 straps that pins must clear
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $net_name]
        }
    }
}
set straps [lsort -unique -index 0 -real $straps]
set mirrored 0
foreach strap $straps {
    lassign $strap low high net_name
    foreach other $straps {
        lassign $other other_low other_high other_net
        if {abs($other_low - ($height - $high)) < 0.002 && $other_net eq $net_name} { incr mirrored }
    }
}
puts "M6 straps: [llength $straps], with a mirror image: $mirrored"
if {$mirrored != [llength $straps]} {
    error "M6 straps are not symmetric about the horizontal centre line"
}

# List the pin slots of one edge
# Pins stand two tracks apart on M4 (0.096 um) and M6 (0.128 um). An M6
# slot must clear the straps by three spacings, because wide metal needs more.
set m4_pitch 0.096
set m6_pitch 0.128
set pin_slots {}
for {set y [expr {0.012 + $m4_pitch}]} {$y < $height - 0.1} {set y [expr {$y + $m4_pitch}]} {
    lappend pin_slots [list $y M4]
}
for {set y [expr {$m6_track_offset + $m6_pitch}]} {$y < $height - 0.1} {set y [expr {$y + $m6_pitch}]} {
    set clear 1
    foreach strap $straps {
        lassign $strap low high
        if {$y > $low - 0.11 && $y < $high + 0.11} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend pin_slots [list $y M6]
    }
}
set pin_slots [lsort -real -index 0 $pin_slots]

# Order the traversal pins
# Bit b of every lane stands together, inputs beside outputs. The status
# bits sit at mid-height with the select logic, bits 63:0 below them and
# bits 127:64 above.
set lanes [expr {[llength [get_ports {trav_in_status[*]}]] / 2}]
set traversal_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set index [expr {128 * $lane + $bit}]
        lappend traversal_pins "trav_in_record\[$index\]" "trav_out_record\[$index\]"
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach bit {0 1} {
        set index [expr {2 * $lane + $bit}]
        lappend traversal_pins "trav_in_status\[$index\]" "trav_out_status\[$index\]"
    }
}
for {set bit 64} {$bit < 128} {incr bit} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set index [expr {128 * $lane + $bit}]
        lappend traversal_pins "trav_in_record\[$index\]" "trav_out_record\[$index\]"
    }
}

# Order the inner-edge pins, from the bottom
set inner_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend inner_pins "hit_out_record\[$bit\]"
}
lappend inner_pins hit_out_valid hit_out_ready
for {set bit 0} {$bit < 16} {incr bit} {
    lappend inner_pins "ring_out\[$bit\]"
}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend inner_pins "scan_out\[$chain\]"
}
lappend inner_pins rst_n clk ring_rst_n ring_clk test_mode scan_en "slice_id\[0\]" "slice_id\[1\]"
for {set chain 0} {$chain < 17} {incr chain} {
    lappend inner_pins "scan_in\[$chain\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend inner_pins "ring_in\[$bit\]"
}
lappend inner_pins issue_in_ready issue_in_valid
for {set bit 0} {$bit < 128} {incr bit} {
    lappend inner_pins "issue_in_record\[$bit\]"
}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr port_count
    }
}
set placed_count [expr {[llength $traversal_pins] + [llength $inner_pins]}]
if {$placed_count != $port_count} {
    error "pin lists name $placed_count ports, the slice has $port_count signal ports"
}

# Place both edges, centred on mid-height
set pin_length 0.24
foreach {edge x names} [list west [expr {$pin_length / 2}] $traversal_pins east [expr {$width - $pin_length / 2}] $inner_pins] {
    set middle 0
    while {[lindex $pin_slots $middle 0] < $height / 2} {
        incr middle
    }
    set first [expr {$middle - [llength $names] / 2}]
    if {$first < 0 || $first + [llength $names] > [llength $pin_slots]} {
        error "$edge edge holds [llength $pin_slots] pin slots, too few for [llength $names] pins"
    }
    set index $first
    foreach name $names {
        lassign [lindex $pin_slots $index] y layer
        set pin_width [expr {$layer eq "M4" ? 0.024 : 0.032}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length $pin_width]
        incr index
    }
    puts [format "%s edge: %d pins from %.2f to %.2f um" $edge [llength $names] \
        [lindex $pin_slots $first 0] [lindex $pin_slots [expr {$index - 1}] 0]]
}


# Macro clock pins on the register tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $env(MACRO_CLOCK_BUFFER)]
set ::clock_tree_built 1
estimate_parasitics -placement

# Rising-edge clock arrival at a pin, midway between early and late
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Centre of an instance pin, in microns
proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the tap points of each tree
# A tap is the input of a tree buffer, outside the gated branches. A macro
# buffer joins the net of a tap near it and starts about where that tap does.
set taps {}
foreach root [lsort -unique [lmap entry $macro_clock_pins { lindex $entry 1 }]] {
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend taps [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] {*}[pin_centre $iterm]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "tree taps for macro clocks: [llength $taps]"

# Aim at the mean register arrival, a little early
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $env(MACRO_CLOCK_LEAD)}]
puts [format "register mean %.1f ps, macro clock target %.1f ps" $mean $target]

# Give each macro a buffer on the nearest row piece beside its clock pins
# The pin channels have no rows, so a buffer may stand across a column.
set macros {}
foreach entry $macro_clock_pins {
    dict lappend macros [[lindex $entry 0] getInst] [lindex $entry 0]
}
set groups {}
foreach inst [dict keys $macros] {
    lassign [pin_centre [lindex [dict get $macros $inst] 0]] pin_x pin_y
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_y * $dbu < [$box yMin] || $pin_y * $dbu >= [$box yMax]} continue
        foreach x [list [expr {[$box xMax] / double($dbu) - 1.5}] [expr {[$box xMin] / double($dbu) + 0.5}]] {
            set gap [expr {abs($x - $pin_x)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $x [expr {[$box yMin] / double($dbu)}]]
            }
        }
    }
    lassign $best gap x y
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $macros $inst] {
        $iterm connect $net
    }
    dict set groups $inst [list $buffer $pin_x $pin_y]
}
detailed_placement

# Try the likeliest taps of each buffer and keep the one measured closest
# Each macro's own delay from buffer input to pin is measured on the first
# try and ranks the taps, and every try is timed, because a buffer slows the
# net that it joins for the macros already there. The taps are chosen with
# the fastest buffer and a little early, so that a smaller buffer can trim.
set sizes [split $env(MACRO_CLOCK_SIZES) ,]
dict for {inst group} $groups {
    [lindex $group 0] swapMaster [[ord::get_db] findMaster [lindex $sizes end]]
}
set tap_target [expr {$target - $env(MACRO_CLOCK_TRIM)}]
set feeds {}
for {set pass 1} {$pass <= $env(MACRO_CLOCK_ROUNDS)} {incr pass} {
    set arrivals {}
    foreach tap $taps {
        lappend arrivals [rise_arrival [lindex $tap 1] slow]
    }
    set worst 0.0
    dict for {inst group} $groups {
        lassign $group buffer pin_x pin_y
        set macro_pin [$inst getName]/[[[lindex [dict get $macros $inst] 0] getMTerm] getName]
        set input [$buffer findITerm A]
        if {[dict exists $feeds $inst]} {
            set start [rise_arrival [$buffer getName]/A slow]
            set delay [expr {[rise_arrival $macro_pin slow] - $start}]
        } else {
            set delay $env(MACRO_CLOCK_DELAY)
        }
        set ranked {}
        foreach tap $taps arrival $arrivals {
            lassign $tap net_name pin x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $env(MACRO_CLOCK_REACH)} continue
            lappend ranked [list [expr {abs($arrival + $delay - $tap_target)}] $net_name]
        }
        set ranked [lsort -real -index 0 [lsort -unique -index 1 $ranked]]
        set best ""
        foreach candidate [lrange $ranked 0 $env(MACRO_CLOCK_TRIES)] {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [$block findNet [lindex $candidate 1]]
            estimate_parasitics -placement
            set miss [expr {abs([rise_arrival $macro_pin slow] - $tap_target)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss [lindex $candidate 1]]
            }
        }
        $input disconnect
        $input connect [$block findNet [lindex $best 1]]
        dict set feeds $inst [lindex $best 1]
        set worst [expr {max($worst, [lindex $best 0])}]
    }
    estimate_parasitics -placement
    puts [format "macro clock pass %d: worst miss of the target %.1f ps" $pass $worst]
    if {$worst <= $env(MACRO_CLOCK_TRIM)} break
}

# Trim each macro's arrival by the size of its buffer
dict for {inst group} $groups {
    set buffer [lindex $group 0]
    set macro_pin [$inst getName]/[[[lindex [dict get $macros $inst] 0] getMTerm] getName]
    set best ""
    foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set miss [expr {abs([rise_arrival $macro_pin slow] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $size]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}
estimate_parasitics -placement
detailed_placement

# List the choice
dict for {inst group} $groups {
    set pin [$inst getName]/[[[lindex [dict get $macros $inst] 0] getMTerm] getName]
    puts [format "%-44s %-20s from %-24s at %.1f ps" [$inst getName] [[[lindex $group 0] getMaster] getName] \
        [dict get $feeds $inst] [rise_arrival $pin slow]]
}

# Macro clock pins on the register tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1

# Rising-edge clock arrival at a pin, midway between early and late
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Centre of an instance pin, in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean arrival over a list of pins
proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# Hang all macro clock pins on one root buffer between the columns
set root_net_name [lindex $macro_clock_pins 0 1]
set x_sum 0
set y_sum 0
set macro_pins {}
foreach entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    if {[lindex $entry 1] ne $root_net_name} {
        error "macro clock pins hang on more than one clock net"
    }
    lassign [pin_centre $iterm] x y
    incr x_sum $x
    incr y_sum $y
    lappend macro_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $env(MACRO_CLOCK_BUFFER)] macro_clock_root]
set root_x [expr {$x_sum / [llength $macro_clock_pins]}]
set root_y [expr {$y_sum / [llength $macro_clock_pins]}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$root findITerm Y] connect $macro_net
foreach entry $macro_clock_pins {
    [lindex $entry 0] connect $macro_net
}
[$root findITerm A] connect [$block findNet $root_net_name]
detailed_placement

# Build the macro tree behind the root
# The tree builder balances the macro pins among themselves. Built with the
# registers, they came about 150 ps ahead of them.
clock_tree_synthesis {*}$cts_options -clk_nets macro_clock

estimate_parasitics -placement
set macro_delay [expr {[mean_arrival $macro_pins slow] - [rise_arrival macro_clock_root/A slow]}]
puts [format "macro tree: %d pins, %.1f ps from the root input at SS" [llength $macro_pins] $macro_delay]

# Free the clock root again before the registers are timed
# Its wire across the die held back the whole register tree by 12 ps.
set input [$root findITerm A]
$input disconnect
estimate_parasitics -placement

# Aim at the mean register arrival, a little early
# The mean is taken over the flops alone, as the clock report takes it.
set register_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
    lappend register_pins [get_full_name $pin]
}
set mean [mean_arrival $register_pins slow]
set target [expr {$mean - $env(MACRO_CLOCK_LEAD)}]
puts [format "register mean %.1f ps, macro clock target %.1f ps" $mean $target]

# Collect the taps of the register tree near the macros
# A tap is the input of a tree buffer outside the gated branches.
set taps {}
set queue [list [$block findNet $root_net_name]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || $inst eq $root} continue
        lassign [pin_centre $iterm] x y
        set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
        if {$distance <= $env(MACRO_CLOCK_REACH)} {
            lappend taps [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] $x $y]
        }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
}
set ranked {}
foreach tap [lsort -unique -index 0 $taps] {
    lassign $tap net_name pin x y
    lappend ranked [list [expr {abs([rise_arrival $pin slow] + $macro_delay - $target)}] $net_name $x $y]
}
set ranked [lsort -real -index 0 $ranked]
puts "taps within reach of the macro root: [llength $ranked]"

# Time the likeliest taps with each root size and keep the closest
# The taps lie about 45 ps apart in arrival, so the root's size must cover
# the rest. The root stands beside its tap, so that the wire to the macro
# tree hangs on the root and not on the register tree.
set sizes [split $env(MACRO_CLOCK_SIZES) ,]
set best ""
foreach candidate [lrange $ranked 0 [expr {$env(MACRO_CLOCK_TRIES) - 1}]] {
    lassign $candidate rank net_name x y
    $input connect [$block findNet $net_name]
    $root setLocation $x $y
    foreach size $sizes {
        $root swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set miss [expr {[mean_arrival $macro_pins slow] - $target}]
        if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
            set best [list $miss $net_name $x $y $size]
        }
    }
    puts [format "macro root on %-24s at %6.1f %6.1f um: best so far %+.1f ps from the target" $net_name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $best 0]]
}
lassign $best miss net_name x y size
$input connect [$block findNet $net_name]
$root setLocation $x $y
$root swapMaster [[ord::get_db] findMaster $size]
estimate_parasitics -placement
detailed_placement
puts [format "macro root %s on %s, macro pins at %+.1f ps from the target" $size $net_name $miss]

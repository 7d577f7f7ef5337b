# Top additions to the clock tree stage

# The stage has no step of a level's own between the tree and timing
# repair, so the tree command is wrapped: once the tree is built, the
# constraints are read with propagated clocks, the slices get their trunk
# (SLICE_TRUNK) and their clock pins are delayed as below, before the stage
# goes on.
rename clock_tree_synthesis clock_tree_synthesis_of_the_tool
proc clock_tree_synthesis {args} {
    clock_tree_synthesis_of_the_tool {*}$args
    rename clock_tree_synthesis {}
    rename clock_tree_synthesis_of_the_tool clock_tree_synthesis
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    estimate_parasitics -placement
    if {[info exists ::env(SLICE_TRUNK)]} {
        uplevel #0 [list build_slice_trunk $args]
    }
    uplevel #0 delay_block_clock_pins
}

# A trunk of the slices' own
# Built with the registers, the slices' clock pins came 263 to 267 ps from
# the clk port at SS (run top-f10), and the tree held the spine's registers
# back to 547 ps, the pins' arrival plus the slices' own insertion. Every
# path into a slice then carried 5% of variation on both those depths, and
# the traversal inputs missed setup at SS and took thousands of hold
# buffers at FF. So the slices' clock pins leave the tree before it is
# built and get a trunk from a root beside the clk port; a chain of buffers
# in front of the register tree then holds the registers back to the pins'
# arrival plus the slices' insertion (MACRO_DELAY_LEAD), which the buffers at
# the pins trim.
set slice_clock_pins {}
if {[info exists env(SLICE_TRUNK)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin_name [split $env(MACRO_DELAY_PINS) ,] {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend slice_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "slice clock pins off the register tree: [llength $slice_clock_pins]"
}

proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
        set sum [expr {$sum + [delay_rise_arrival [get_full_name $pin]]}]
        incr count
    }
    if {!$count} {
        error "no registers on clk"
    }
    expr {$sum / $count}
}

proc build_slice_trunk {cts_args} {
    global env slice_clock_pins
    set block [ord::get_db_block]
    if {![llength $slice_clock_pins]} {
        error "no slice clock pins for the trunk"
    }
    set port_net_name [lindex $slice_clock_pins 0 1]
    set port_net [$block findNet $port_net_name]
    set port [lindex [$port_net getBTerms] 0]
    if {$port eq ""} {
        error "the slices' clock net $port_net_name has no port"
    }
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [$port_box xMin]
    set port_y [expr {[$port_box yMin] + 2000}]

    # Root and trunk
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $env(CTS_ROOT_BUFFER)] slice_clock_root]
    $root setLocation $port_x $port_y
    $root setPlacementStatus PLACED
    set trunk_net [odb::dbNet_create $block slice_clock]
    $trunk_net setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $trunk_net
    set pins {}
    foreach entry $slice_clock_pins {
        set iterm [lindex $entry 0]
        $iterm connect $trunk_net
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    detailed_placement
    clock_tree_synthesis {*}$cts_args -clk_nets slice_clock
    estimate_parasitics -placement
    set pin_sum 0.0
    foreach pin $pins {
        set pin_sum [expr {$pin_sum + [delay_rise_arrival $pin]}]
    }
    set pin_mean [expr {$pin_sum / [llength $pins]}]
    set mean [register_mean]
    puts [format "slice trunk: pins at %.1f ps, register mean %.1f ps at SS" $pin_mean $mean]

    # Hold the register tree back
    # Buffers go one at a time between the port and the register tree's
    # root until the register mean reaches the pins' arrival plus the
    # slices' insertion; each step takes the size that comes nearest.
    # The goal lies REGISTER_DELAY_EXTRA beyond that, since the pins' own
    # buffers, about 14 ps and more each, can only delay them: stopped 1 ps
    # past the plain goal, top-f14 left its pins 5.8 ps ahead of their target.
    set goal [expr {$pin_mean + $env(MACRO_DELAY_LEAD) + $env(REGISTER_DELAY_EXTRA)}]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] ne $root && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set masters [lmap name [split $env(MACRO_DELAY_BUFFERS) ,] {[ord::get_db] findMaster $name}]
    set added 0
    set driver_net $port_net
    while {$mean < $goal && $added < $env(REGISTER_DELAY_MAX)} {
        set name register_clock_delay_$added
        set best ""
        foreach master $masters {
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $port_x [expr {$port_y + 2000 * ($added + 1)}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $driver_net
            [$buffer findITerm Y] connect $net
            foreach load $loads { $load connect $net }
            estimate_parasitics -placement
            set after [register_mean]
            foreach load $loads { $load connect $driver_net }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            # The pins' own buffers can only delay them, so the last step
            # takes the size that just reaches the goal.
            if {$best eq "" || ($after >= $goal && ([lindex $best 1] < $goal || $after < [lindex $best 1]))
                    || ($after < $goal && [lindex $best 1] < $goal && $after > [lindex $best 1])} {
                set best [list $master $after]
            }
        }
        set buffer [odb::dbInst_create $block [lindex $best 0] $name]
        $buffer setLocation $port_x [expr {$port_y + 2000 * ($added + 1)}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        foreach load $loads { $load connect $net }
        set driver_net $net
        estimate_parasitics -placement
        set mean [register_mean]
        incr added
        puts [format "register tree delay %d: %s, register mean %.1f ps, goal %.1f ps" $added \
            [[lindex $best 0] getName] $mean $goal]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Delay of block clock pins toward the register mean
#
# A hardened block's registers are clocked its own insertion after its
# clock pin. The tree builder puts the pin some way ahead of the level's
# registers, not exactly that insertion ahead. Buffers in front of each
# block's clock pin (MACRO_DELAY_PINS) bring the pin to MACRO_DELAY_LEAD
# ahead of the register mean at the slow corner, MACRO_DELAY_MAX at most a
# pin, so that the registers of both levels meet.

proc delay_rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc delay_block_clock_pins {} {
    global env
    set block [ord::get_db_block]
    # Mean arrival of the flops at the slow corner
    set delay_sum 0.0
    set delay_count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} continue
        set delay_sum [expr {$delay_sum + [delay_rise_arrival [get_full_name $pin]]}]
        incr delay_count
    }
    if {!$delay_count} {
        error "no registers on clk to aim the block clock pins at"
    }
    set delay_mean [expr {$delay_sum / $delay_count}]
    set delay_target [expr {$delay_mean - $env(MACRO_DELAY_LEAD)}]
    puts [format "register mean %.1f ps at SS, block clock pin target %.1f ps" $delay_mean $delay_target]

    # Add buffers one at a time while one brings a pin closer to the target
    # Each step tries every size in MACRO_DELAY_BUFFERS and keeps the one
    # that ends nearest the target. With one size (BUFx4f, about 21 ps) the
    # north pins of run top-f9 ended 9 ps after the target and the south ones
    # 9.5 ps before it, which cost the south slices' traversal inputs their
    # setup at SS.
    set delay_masters [lmap name [split $env(MACRO_DELAY_BUFFERS) ,] {[ord::get_db] findMaster $name}]
    set delay_added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin_name [split $env(MACRO_DELAY_PINS) ,] {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [$inst getName]/$pin_name
            set before [delay_rise_arrival $pin]
            set start $before
            set box [$iterm getBBox]
            for {set count 0} {$count < $env(MACRO_DELAY_MAX)} {incr count} {
                set net [$iterm getNet]
                set name [format "clock_delay_%s_%d" [string map {/ _} [$inst getName]] $count]
                set best_master ""
                set best_error [expr {abs($before - $delay_target)}]
                foreach master $delay_masters {
                    set buffer [odb::dbInst_create $block $master $name]
                    $buffer setLocation [$box xMin] [$box yMin]
                    $buffer setPlacementStatus PLACED
                    set new_net [odb::dbNet_create $block ${name}_net]
                    $new_net setSigType CLOCK
                    [$buffer findITerm A] connect $net
                    [$buffer findITerm Y] connect $new_net
                    $iterm connect $new_net
                    estimate_parasitics -placement
                    set after [delay_rise_arrival $pin]
                    $iterm connect $net
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $new_net
                    if {abs($after - $delay_target) < $best_error} {
                        set best_error [expr {abs($after - $delay_target)}]
                        set best_master $master
                    }
                }
                estimate_parasitics -placement
                if {$best_master eq ""} break
                set buffer [odb::dbInst_create $block $best_master $name]
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
                set new_net [odb::dbNet_create $block ${name}_net]
                $new_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $new_net
                $iterm connect $new_net
                estimate_parasitics -placement
                set before [delay_rise_arrival $pin]
                incr delay_added
            }
            puts [format "block clock pin %s: %.1f ps, now %.1f ps, target %.1f ps" $pin $start $before $delay_target]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "block clock delay buffers: $delay_added"
}

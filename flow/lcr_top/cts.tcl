# Top additions to the clock tree stage

# The stage has no step of a level's own between the tree and timing
# repair, so the tree command is wrapped: once the tree is built, the
# constraints are read with propagated clocks and the slices' clock pins are
# delayed as below, before the stage goes on.
rename clock_tree_synthesis clock_tree_synthesis_of_the_tool
proc clock_tree_synthesis {args} {
    clock_tree_synthesis_of_the_tool {*}$args
    rename clock_tree_synthesis {}
    rename clock_tree_synthesis_of_the_tool clock_tree_synthesis
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    estimate_parasitics -placement
    uplevel #0 delay_block_clock_pins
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

    # Add buffers one at a time while each brings a pin closer to the target
    set delay_master [[ord::get_db] findMaster $env(MACRO_DELAY_BUFFER)]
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
                if {$before >= $delay_target} break
                set net [$iterm getNet]
                set name [format "clock_delay_%s_%d" [string map {/ _} [$inst getName]] $count]
                set buffer [odb::dbInst_create $block $delay_master $name]
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
                set new_net [odb::dbNet_create $block ${name}_net]
                $new_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $new_net
                $iterm connect $new_net
                estimate_parasitics -placement
                set after [delay_rise_arrival $pin]
                if {abs($after - $delay_target) >= abs($before - $delay_target)} {
                    # This buffer overshoots: take it out again
                    $iterm connect $net
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $new_net
                    estimate_parasitics -placement
                    break
                }
                set before $after
                incr delay_added
            }
            puts [format "block clock pin %s: %.1f ps, now %.1f ps, target %.1f ps" $pin $start $before $delay_target]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "block clock delay buffers: $delay_added"
}

# Scan chain order by clock arrival

set block [ord::get_db_block]
set window $env(SCAN_ORDER_WINDOW)

# Rising-edge clock arrival at a flop at the fast corner, midway between
# early and late
proc fast_arrival {inst} {
    set pin [get_pins [$inst getName]/CLK]
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return 0.0
    }
    expr {($early + $late) / 2.0}
}

# Follow a net through buffers and inverter pairs to the scan inputs and
# output ports that it reaches with its own polarity
# Timing repair after stitching put inverter pairs on some links.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port $bterm $net]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {!$inverted} {
                    lappend found [list flop $inst $net]
                }
            } elseif {[regexp {^(?:CK)?(BUF|INV)} $master -> kind]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                }
            }
        }
    }
    return $found
}

# Trace each chain from its scan input
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set flops {}
    set loads [scan_loads [$bterm getNet]]
    if {![llength $loads]} continue
    set first_net [lindex $loads 0 2]
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        set flop [lindex $loads 0 1]
        lappend flops $flop
        set loads [scan_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] != 1 || [[lindex $loads 0 1] getName] ne "scan_out\[$chain\]"} {
        error "chain $chain does not run from scan_in to scan_out through single links"
    }
    dict set chains $chain [list $flops $first_net]
}

# Order each window of a chain by falling arrival
# A link QN to SI holds only when its launch flop is clocked no earlier than
# its capture flop, less a few ps. Within a window of neighbours the flops of
# each leaf stay together, and leaves follow in order of falling arrival, so
# only the step from one window into the next can fail. Inside a leaf the
# flops also follow in order of falling arrival.
set failing_before 0
set failing_after 0
dict for {chain entry} $chains {
    lassign $entry flops first_net
    set arrivals {}
    foreach flop $flops {
        dict set arrivals $flop [fast_arrival $flop]
    }
    set order {}
    for {set start 0} {$start < [llength $flops]} {incr start $window} {
        set leaves {}
        foreach flop [lrange $flops $start [expr {$start + $window - 1}]] {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set ranked {}
        dict for {leaf members} $leaves {
            set sum 0.0
            foreach flop $members {
                set sum [expr {$sum + [dict get $arrivals $flop]}]
            }
            set mean [expr {$sum / [llength $members]}]
            foreach flop $members {
                lappend ranked [list $mean [dict get $arrivals $flop] $flop]
            }
        }
        foreach item [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $ranked]] {
            lappend order [lindex $item 2]
        }
    }
    foreach list [list $flops $order] counter {failing_before failing_after} {
        for {set index 1} {$index < [llength $list]} {incr index} {
            set launch [lindex $list [expr {$index - 1}]]
            set capture [lindex $list $index]
            if {[dict get $arrivals $capture] > [dict get $arrivals $launch]} {
                incr $counter
            }
        }
    }

    # Stitch in the new order
    # The scan output keeps its port buffer, whose input moves to the last
    # flop. Buffers between the old last flop and the port buffer stay where
    # they are: repair may have shared one with functional loads, and moving
    # such a buffer's input once gave those loads another flop's output.
    # Buffers left without a load are removed below.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "chain $chain: scan_out\[$chain\] has no port buffer"
    }
    set tail_input [$driver findITerm A]
    set net $first_net
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail_input connect $net
    dict set chains $chain [list $order $first_net]
}
puts "scan links launched earlier than captured: $failing_before before, $failing_after after ordering"

# Remove buffers and inverters left without a load
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(?:CK)?(BUF|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
    }
}
puts "buffers and inverters without a load removed: $removed"

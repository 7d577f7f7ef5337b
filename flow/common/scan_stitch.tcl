# Scan chain stitching

set block [ord::get_db_block]

# Follow a clock net back to its port through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
                break
            }
        }
        if {$source eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set iterm [$source findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Remove a net that drives nothing, with the cells that only fed it
proc prune_net {block net} {
    if {[llength [$net getBTerms]] > 0} return
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set source [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$source eq ""} return
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $source
    foreach input [lsort -unique $inputs] {
        if {[$input getSigType] eq "SIGNAL"} {
            prune_net $block $input
        }
    }
}

# Group the scan flops by clock
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $env(SCAN_CELL)} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
foreach {port flops} $domains {
    puts "scan flops on [expr {$port eq {} ? {no clock port} : $port}]: [llength $flops]"
}
if {[dict exists $domains ""]} {
    error "[llength [dict get $domains {}]] scan flops have a clock that reaches no port"
}

# Cut each clock's flops into chains by location
# Each chain takes a horizontal band of equal count. Inside a band the
# chain runs in eight strips, the first westwards from the east edge and
# each next one back, so that it ends near the east edge where its pins are.
set chains {}
foreach group [split $env(SCAN_GROUPS) ,] {
    lassign [split $group :] port range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    set count [expr {$last - $first + 1}]
    set flops [lsort -real -index 1 [dict get $domains $port]]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $flops $start $end]
        set strips 8
        set order {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set part [lrange $band [expr {$strip * [llength $band] / $strips}] \
                [expr {($strip + 1) * [llength $band] / $strips - 1}]]
            if {$strip % 2 == 0} {
                lappend order {*}[lsort -real -decreasing -index 0 $part]
            } else {
                lappend order {*}[lsort -real -increasing -index 0 $part]
            }
        }
        dict set chains [expr {$first + $chain}] [lmap flop $order { lindex $flop 2 }]
    }
    dict unset domains $port
}
if {[dict size $domains] > 0} {
    error "scan flops on [dict keys $domains] belong to no chain"
}

# Stitch each chain from scan_in to scan_out
# SDFHx1 has only QN, so each flop's SI takes the inverted state of the flop
# before it and the chain inverts at every stage.
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set q [$flop findITerm QN]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $q connect $net
        }
    }
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        prune_net $block $old
    }
    $output connect $net
    puts [format "chain %2d: %5d flops, from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

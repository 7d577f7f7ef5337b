# Slice clock tree additions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Gather the event counters and the logic that only they use
set counter_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(retire|step|refill|drop)_(count|event)} [$inst getName]]} {
        dict set counter_cells [$inst getName] $inst
    }
}
set registers [dict values $counter_cells]
set queue {}
foreach inst $registers {
    if {[string match *_count* [$inst getName]]} {
        lappend queue [[$inst findITerm D] getNet]
    }
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $counter_cells [$inst getName]] || [$inst findITerm CLK] ne "NULL"} continue
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set private 1
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $counter_cells [[$load getInst] getName]]} {
                set private 0
            }
        }
        if {!$private || [llength [$net getBTerms]]} continue
        dict set counter_cells [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}

# Pull them together around their centre
# Spread out by placement, the retire count once drove 23 fF from its first
# flop and sat on leaves 43 ps apart. Drawn to a quarter of their height and
# half their width, the counters share few leaves.
set x_sum 0
set y_sum 0
foreach inst $registers {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
}
set centre_x [expr {$x_sum / [llength $registers]}]
set centre_y [expr {$y_sum / [llength $registers]}]
dict for {name inst} $counter_cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($centre_x + ($x - $centre_x) * 0.5)}] [expr {round($centre_y + ($y - $centre_y) * 0.25)}]
}
puts [format "counter cells drawn together: %d, around %.1f %.1f um" [dict size $counter_cells] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
detailed_placement

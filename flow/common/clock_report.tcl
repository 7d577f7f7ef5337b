# Clock insertion and skew report

# Rising-edge clock arrival at a pin, early and late
proc rise_window {clock pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}

# Spread of a list of arrival windows, as min, mean and max of the midpoints
# and the latest late arrival
proc window_summary {windows} {
    set middles [lmap window $windows { expr {([lindex $window 0] + [lindex $window 1]) / 2.0} }]
    set lates [lmap window $windows { lindex $window 1 }]
    list [llength $windows] [tcl::mathfunc::min {*}$middles] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
        [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]
}

proc write_clock_report {file_name} {
    set block [ord::get_db_block]
    set out [open $file_name w]
    set format "%-10s %-6s %-34s %6s %8s %8s %8s %8s %8s"
    puts $out [format $format clock corner sinks count min mean max spread late]
    foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        set registers {}
        set macros {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {![sta::is_clock $pin]} continue
                set x [expr {[lindex [$inst getLocation] 0] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
                dict lappend macros [format "%s at x %.1f" [[$inst getMaster] getName] $x] $pin
            }
        }
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set gate 1
                }
            }
            if {!$gate} {
                lappend registers $pin
            }
        }
        foreach scene {slow fast} {
            set windows [lmap pin $registers { rise_window $clock_name $pin $scene }]
            set windows [lsearch -all -inline -not $windows {}]
            if {![llength $windows]} continue
            lassign [window_summary $windows] count low mean high late
            puts $out [format "$format %s" $clock_name $scene registers $count [format %.1f $low] [format %.1f $mean] \
                [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f $late] ""]
            puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f, late %.1f), spread %.1f ps" \
                $clock_name $scene $count $low $high $mean $late [expr {$high - $low}]]
            foreach group [lsort [dict keys $macros]] {
                set windows [lmap pin [dict get $macros $group] { rise_window $clock_name $pin $scene }]
                set windows [lsearch -all -inline -not $windows {}]
                if {![llength $windows]} continue
                lassign [window_summary $windows] count macro_low macro_mean macro_high macro_late
                puts $out [format "$format %s" $clock_name $scene "macros $group" $count [format %.1f $macro_low] \
                    [format %.1f $macro_mean] [format %.1f $macro_high] [format %.1f [expr {$macro_high - $macro_low}]] \
                    [format %.1f $macro_late] [format "(%+.1f to %+.1f from the register mean)" \
                    [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]]
                puts [format "clock %s %s: macros %s, %d pins at %+.1f to %+.1f ps from the register mean" \
                    $clock_name $scene $group $count [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
            }
        }
    }
    close $out
}

# Flat timing across both levels, one mode and one corner a session
#
# Reads the top's and the slice's netlists and extracted parasitics as the
# full sign-off runs of the two levels wrote them, links the top with every
# slice copy in full, and times the top's constraints of the mode. Reports
# setup and hold at the corner, and the clock insertion and skew at every
# register and macro clock pin of both levels: per slice copy, for the
# top's own registers, and per macro group (copy, macro type and clock pin).
#
# Environment: FLAT_MODE (func or shift), FLAT_CORNER (SS, TT or FF),
# FLAT_LIBS (the cell libraries of the corner), MACRO_LIBS, SLICE_RUN and
# TOP_RUN (the sign-off output folders), FLAT_OUT (report folder),
# INSERTION_LIMIT and SKEW_LIMIT in ps.
# Prints one PASS or FAIL line per judged figure; any missing input, or a
# figure that cannot be read, is a FAIL.

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out_dir $env(FLAT_OUT)
file mkdir $out_dir
set report [open $out_dir/${mode}_$corner.rpt w]
set failures 0

proc say {text} {
    global report
    puts $text
    puts $report $text
}

proc judge {name ok text} {
    global failures
    if {$ok} {
        say [format "PASS  %-28s %s" $name $text]
    } else {
        say [format "FAIL  %-28s %s" $name $text]
        incr failures
    }
}

proc need {path} {
    if {![file exists $path]} {
        say "FAIL  input                        $path does not exist"
        exit 1
    }
    return $path
}

set slices {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
set slice_netlist [need $env(SLICE_RUN)/layout/final.v]
set top_netlist [need $env(TOP_RUN)/layout/final.v]
set slice_spef [need $env(SLICE_RUN)/parasitics/$corner.spef]
set top_spef [need $env(TOP_RUN)/parasitics/$corner.spef]
set sdc [need constraints/lcr_top_$mode.sdc]
say "flat timing of lcr_top, mode $mode, corner $corner"
say "netlists: $top_netlist, $slice_netlist"
say "parasitics: $top_spef, $slice_spef for each of $slices"

# Read the corner's cells, the register files and both netlists
foreach lib [concat $env(FLAT_LIBS) $env(MACRO_LIBS)] {
    read_liberty [need $lib]
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design lcr_top
if {[llength [get_lib_cells -quiet */lcr_slice]]} {
    say "FAIL  link                         the slices were linked to a timing view, not to their netlist"
    exit 1
}

# Read the parasitics, each slice copy's under its instance
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# Time the mode with built clock trees
set ::clock_tree_built 1
read_sdc $sdc
report_parasitic_annotation > $out_dir/${mode}_${corner}_annotation.rpt
set annotation [read [set file [open $out_dir/${mode}_${corner}_annotation.rpt]]]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    say "FAIL  annotation                   no count of unannotated drivers in the annotation report"
    incr failures
    set unannotated -1
}
judge annotation [expr {$unannotated == 0}] "$unannotated nets without parasitics"

# Slack
foreach {kind delay} {setup max hold min} {
    set worst [sta::worst_slack -$delay]
    if {$worst eq "" || [string is double -strict $worst] == 0} {
        judge $kind 0 "no worst slack could be read"
        continue
    }
    report_checks -path_delay $delay -group_path_count 20 -digits 1 -fields {slew cap} > $out_dir/${mode}_${corner}_$kind.rpt
    judge "$kind $mode $corner" [expr {$worst >= 0}] [format "worst slack %.1f ps, paths in %s" $worst ${mode}_${corner}_$kind.rpt]
}
report_tns -digits 1 > $out_dir/${mode}_${corner}_tns.rpt
say "total negative setup slack: [string trim [read [set file [open $out_dir/${mode}_${corner}_tns.rpt]]]]"
close $file

# Clock insertion and skew
# A sink's insertion is the midpoint of its early and late rising arrival;
# the late one bounds the insertion.
proc rise_middle {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return {}
    }
    list [expr {($early + $late) / 2.0}] $late
}

if {$mode eq "func"} {
    set groups {}
    set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
        foreach pin [get_pins -of_objects $macro] {
            if {[get_property $pin lib_pin_name] in {rclk wclk}} {
                lappend sinks $pin
            }
        }
    }
    set seen {}
    foreach pin $sinks {
        # A macro's read clock is also a register clock pin: count it once
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} continue
        dict set seen $pin_name 1
        set cell [$pin instance]
        set name [get_full_name $cell]
        set owner top
        foreach slice $slices {
            if {[string match $slice/* $name]} {
                set owner $slice
            }
        }
        set master [get_property [get_property $cell liberty_cell] name]
        if {[string match fakeregfile_* $master]} {
            set group "$owner macros $master [get_property $pin lib_pin_name]"
        } else {
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set gate 1
                }
            }
            if {$gate} continue
            set group "$owner registers"
        }
        dict lappend groups $group $pin
    }
    if {![dict size $groups]} {
        judge clock_sinks 0 "no clock pins found"
    }
    set all_middles {}
    set all_lates {}
    set format "%-50s %6s %8s %8s %8s %8s"
    say [format $format "clk sinks" count min mean max late]
    foreach group [lsort [dict keys $groups]] {
        set middles {}
        set lates {}
        set unread 0
        foreach pin [dict get $groups $group] {
            set arrival [rise_middle $pin]
            if {$arrival eq {}} {
                incr unread
                continue
            }
            lappend middles [lindex $arrival 0]
            lappend lates [lindex $arrival 1]
        }
        if {$unread} {
            judge "arrivals $group" 0 "$unread clock pins without a rising clk arrival"
        }
        if {![llength $middles]} continue
        lappend all_middles {*}$middles
        lappend all_lates {*}$lates
        say [format $format $group [llength $middles] [format %.1f [tcl::mathfunc::min {*}$middles]] \
            [format %.1f [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]] \
            [format %.1f [tcl::mathfunc::max {*}$middles]] [format %.1f [tcl::mathfunc::max {*}$lates]]]
    }
    if {[llength $all_middles]} {
        set insertion [tcl::mathfunc::max {*}$all_lates]
        set skew [expr {[tcl::mathfunc::max {*}$all_middles] - [tcl::mathfunc::min {*}$all_middles]}]
        judge "insertion $corner" [expr {$insertion <= $env(INSERTION_LIMIT)}] \
            [format "latest clk arrival %.1f ps at %d pins, limit %s ps" $insertion [llength $all_lates] $env(INSERTION_LIMIT)]
        judge "skew $corner" [expr {$skew <= $env(SKEW_LIMIT)}] \
            [format "clk arrivals spread %.1f ps across both levels, limit %s ps" $skew $env(SKEW_LIMIT)]
    }
}

say "flat timing $mode $corner: $failures failed"
close $report
exit [expr {$failures > 0}]

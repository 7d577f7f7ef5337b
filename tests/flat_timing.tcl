# Flat timing of both levels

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

# Sum up a set of sinks: count, min, mean and max midpoint, latest arrival and skew
proc spread {middles lates} {
    set count [llength $middles]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / $count}]
    list $count $low $mean $high [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]
}

proc table_row {kind name figures unread} {
    global table
    lassign $figures count low mean high late skew
    say [format "%-50s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high $late $skew]
    puts $table [join [list $kind $name $count {*}[lmap value [lrange $figures 1 end] {format %.1f $value}] $unread] \t]
}

if {$mode eq "func"} {
    set clock_table $out_dir/${mode}_${corner}_clock.tsv
    file delete $clock_table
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
        if {[regexp {^u_spine[./]} $name]} {
            set owner spine
        }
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
        dict set owner_of $group $owner
    }
    if {![dict size $groups]} {
        judge clock_sinks 0 "no clock pins found"
    }

    # Write the clock table by group, by slice and spine, and for both levels
    set table [open $clock_table.new w]
    puts $table "# flat clock table of lcr_top, mode $mode, corner $corner"
    puts $table "# netlists $top_netlist $slice_netlist"
    puts $table "# parasitics $top_spef $slice_spef"
    puts $table "# limits insertion $env(INSERTION_LIMIT) skew $env(SKEW_LIMIT)"
    puts $table [join {kind name count min mean max late skew unread} \t]
    set owner_middles {}
    set owner_lates {}
    set owner_unread {}
    set all_middles {}
    set all_lates {}
    set all_unread 0
    say [format "%-50s %6s %8s %8s %8s %8s %8s" "clk sinks" count min mean max late skew]
    foreach group [lsort [dict keys $groups]] {
        set owner [dict get $owner_of $group]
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
        dict incr owner_unread $owner $unread
        incr all_unread $unread
        if {![llength $middles]} continue
        dict lappend owner_middles $owner {*}$middles
        dict lappend owner_lates $owner {*}$lates
        lappend all_middles {*}$middles
        lappend all_lates {*}$lates
        table_row group $group [spread $middles $lates] $unread
    }
    foreach owner [lsort [dict keys $owner_middles]] {
        table_row scope "$owner all" [spread [dict get $owner_middles $owner] [dict get $owner_lates $owner]] \
            [dict get $owner_unread $owner]
    }
    if {[llength $all_middles]} {
        set figures [spread $all_middles $all_lates]
        table_row total "both levels" $figures $all_unread
        lassign $figures count - - - insertion skew
        judge "insertion $corner" [expr {$insertion <= $env(INSERTION_LIMIT)}] \
            [format "latest clk arrival %.1f ps at %d pins, limit %s ps" $insertion $count $env(INSERTION_LIMIT)]
        judge "skew $corner" [expr {$skew <= $env(SKEW_LIMIT)}] \
            [format "clk arrivals spread %.1f ps across both levels, limit %s ps" $skew $env(SKEW_LIMIT)]
    }
    close $table
    file rename -force $clock_table.new $clock_table
    say "clock table: $clock_table"
}

say "flat timing $mode $corner: $failures failed"
close $report
exit [expr {$failures > 0}]

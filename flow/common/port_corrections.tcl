# Port-path corrections for the routed repair

# Worst of the path ends that a search returns, one for each path group
proc worst_path_end {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# Worst hold at FF and setup at SS of each timed port, in ps
proc port_path_slacks {} {
    set slacks [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set hold [worst_path_end [find_timing_paths $side $port -path_delay min -corner fast -group_path_count 1]]
        set setup [worst_path_end [find_timing_paths $side $port -path_delay max -corner slow -group_path_count 1]]
        if {$hold eq "" || $setup eq ""} continue
        set hold_ps [expr {[$hold slack] * 1e12}]
        set setup_ps [expr {[$setup slack] * 1e12}]
        if {abs($hold_ps) > 1e5 || abs($setup_ps) > 1e5} continue
        dict set slacks [get_full_name $port] [list $hold_ps $setup_ps]
    }
    return $slacks
}

# Differences between two sets of port slacks, in ps
# A positive hold difference means the first extraction reads more hold
# slack than the second; likewise for setup.
proc port_path_differences {first second report} {
    set differences [dict create]
    set file [open $report w]
    puts $file "port hold_first hold_second setup_first setup_second"
    dict for {port slacks} $first {
        if {![dict exists $second $port]} continue
        lassign $slacks hold_first setup_first
        lassign [dict get $second $port] hold_second setup_second
        dict set differences $port [list [expr {$hold_first - $hold_second}] [expr {$setup_first - $setup_second}]]
        puts $file [format "%s %.2f %.2f %.2f %.2f" $port $hold_first $hold_second $setup_first $setup_second]
    }
    close $file
    return $differences
}

# Summary of the differences by port group
proc report_port_differences {differences} {
    set groups [dict create]
    dict for {port difference} $differences {
        regsub {\[[0-9]+\]$} $port {} group
        dict lappend groups $group $difference
    }
    puts [format "%-24s %6s %22s %22s" group ports "hold difference (ps)" "setup difference (ps)"]
    dict for {group values} $groups {
        set holds [lsort -real [lmap value $values {lindex $value 0}]]
        set setups [lsort -real [lmap value $values {lindex $value 1}]]
        set middle [expr {[llength $values] / 2}]
        puts [format "%-24s %6d %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f" $group [llength $values] \
            [lindex $holds 0] [lindex $holds $middle] [lindex $holds end] \
            [lindex $setups 0] [lindex $setups $middle] [lindex $setups end]]
    }
    puts "(each group: least, median and most)"
}

# Read the constraints with each port's budget corrected
# A port with differences {hold setup} gets its minimum delay lowered by the
# hold difference and its maximum delay raised by the setup difference, so
# that a timer reading the first extraction sees each port path as the
# second extraction times it.
proc read_sdc_corrected {sdc differences} {
    global port_differences
    set port_differences $differences
    foreach command {set_input_delay set_output_delay} {
        rename $command ::uncorrected_$command
        proc $command {args} "corrected_port_delay $command \$args"
    }
    set status [catch {read_sdc $sdc} message]
    foreach command {set_input_delay set_output_delay} {
        rename $command {}
        rename ::uncorrected_$command $command
    }
    if {$status} {
        error $message
    }
}

proc corrected_port_delay {command arguments} {
    global port_differences
    set options {}
    set positional {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in {-clock -reference_pin}} {
            lappend options $argument [lindex $arguments [incr index]]
        } elseif {$argument in {-min -max}} {
            lappend sides $argument
        } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
            lappend options $argument
        } else {
            lappend positional $argument
        }
    }
    lassign $positional delay objects
    if {![llength $sides]} {
        set sides {-min -max}
    }
    set plain {}
    foreach object $objects {
        set name [expr {[catch {get_full_name $object} full] ? $object : $full}]
        if {![dict exists $port_differences $name]} {
            lappend plain $object
            continue
        }
        lassign [dict get $port_differences $name] hold setup
        foreach side $sides {
            set shifted [expr {$side eq "-min" ? $delay - $hold : $delay + $setup}]
            ::uncorrected_$command {*}$options $side $shifted [list $object]
        }
    }
    if {[llength $plain]} {
        foreach side $sides {
            ::uncorrected_$command {*}$options $side $delay $plain
        }
    }
}

# Register endpoints within reach of a miss
# Endpoints at a block's pins are left out, since a clock pin margin there
# would also fall on the port paths into the block, which the port budgets
# already correct.
proc near_endpoints {limit_ps} {
    set pins [dict create]
    foreach {kind corner} {max slow min fast} {
        foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $limit_ps] {
            set pin [$path_end pin]
            if {[$path_end is_output_delay] || ![$path_end is_check]} continue
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            dict set pins [get_full_name $pin] 1
        }
    }
    return [dict keys $pins]
}

# Worst setup at SS and hold at FF at each endpoint, with the clock pin and
# the clock uncertainty that each check takes, in ps
proc endpoint_slacks {names} {
    set slacks [dict create]
    foreach name $names {
        set pin [get_pins $name]
        set setup [worst_path_end [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]]
        set hold [worst_path_end [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1]]
        if {$setup eq "" || $hold eq ""} continue
        set clock_pin [get_full_name [[$setup target_clk_path] pin]]
        set setup_uncertainty [expr {([$setup target_clk_arrival] - [$setup margin] - [$setup required] + [$setup check_crpr]) * 1e12}]
        set hold_uncertainty [expr {([$hold required] - [$hold target_clk_arrival] - [$hold margin] - [$hold check_crpr]) * 1e12}]
        dict set slacks $name [list [expr {[$hold slack] * 1e12}] [expr {[$setup slack] * 1e12}] \
            $clock_pin $hold_uncertainty $setup_uncertainty]
    }
    return $slacks
}

# Clock pin margins from the endpoints' differences
# Where the first extraction reads more slack than the second, the capture
# register's clock pin gets the difference on top of its clock uncertainty,
# for the largest difference among its endpoints.
proc endpoint_margins {first second report} {
    set margins [dict create]
    set file [open $report w]
    puts $file "endpoint hold_first hold_second setup_first setup_second"
    dict for {name values} $second {
        if {![dict exists $first $name]} continue
        lassign [dict get $first $name] hold_first setup_first
        lassign $values hold_second setup_second clock_pin hold_uncertainty setup_uncertainty
        puts $file [format "%s %.2f %.2f %.2f %.2f" $name $hold_first $hold_second $setup_first $setup_second]
        foreach {side difference uncertainty} [list -hold [expr {$hold_first - $hold_second}] $hold_uncertainty \
                -setup [expr {$setup_first - $setup_second}] $setup_uncertainty] {
            if {$difference <= 0} continue
            set key [list $clock_pin $side]
            if {![dict exists $margins $key] || [lindex [dict get $margins $key] 0] < $difference} {
                dict set margins $key [list $difference $uncertainty]
            }
        }
    }
    close $file
    return $margins
}

proc apply_endpoint_margins {margins} {
    dict for {key values} $margins {
        lassign $key clock_pin side
        lassign $values difference uncertainty
        set_clock_uncertainty $side [expr {$uncertainty + $difference}] [get_pins $clock_pin]
    }
    puts "clock pin margins: [dict size $margins] on register endpoints"
}

proc remove_endpoint_margins {margins} {
    dict for {key values} $margins {
        lassign $key clock_pin side
        unset_clock_uncertainty $side [get_pins $clock_pin]
    }
}

# Measure the repair's own extraction against sign-off's
# Sign-off's parasitics are read on entry and again on return. The port
# differences and the clock pin margins are left for the next repair.
proc measure_repair_corrections {signoff_spef own_spef tag} {
    global env build_dir port_differences endpoint_margins
    set signoff_ports [port_path_slacks]
    set near [near_endpoints 30]
    set signoff_endpoints [endpoint_slacks $near]

    # Time on the repair's own extraction
    if {[file exists $env(PNR_HOOKS)/own_extraction.tcl]} {
        source $env(PNR_HOOKS)/own_extraction.tcl
    } else {
        extract_parasitics -ext_model_file $env(RC_RULES)
    }
    write_spef $own_spef
    foreach corner {slow fast} {
        read_spef -corner $corner $own_spef
    }
    read_sdc $env(SDC)
    puts [format "own extraction (%s): setup %.1f ps, hold %.1f ps" $tag [sta::worst_slack -max] [sta::worst_slack -min]]
    set port_differences [port_path_differences [port_path_slacks] $signoff_ports $build_dir/5_eco_ports_$tag.txt]
    report_port_differences $port_differences
    set endpoint_margins [endpoint_margins [endpoint_slacks $near] $signoff_endpoints $build_dir/5_eco_endpoints_$tag.txt]
    puts "register endpoints near a miss: [llength $near], clock pin margins: [dict size $endpoint_margins]"

    # Return to sign-off's extraction
    foreach corner {slow fast} {
        read_spef -corner $corner $signoff_spef
    }
    read_sdc $env(SDC)
}

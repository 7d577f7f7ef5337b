# Constraint gaps of a level in each mode

source $env(FLOW_DIR)/common/corners.tcl
read_db $env(CHECK_DB)
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $env(CHECK_SPEF)
}

# Run the timer's setup checks on the mode
# Any warning fails: unclocked registers, inputs or outputs without a delay,
# unconstrained endpoints, loops, detached generated clocks or a clock pin
# that two clocks reach.
set failed 0
foreach mode $env(CHECK_MODES) {
    puts "constraints of $env(LEVEL) in $mode"
    read_sdc constraints/$env(LEVEL)_$mode.sdc
    if {[info exists env(CHECK_EXTRA)] && $env(CHECK_EXTRA) ne ""} {
        source $env(CHECK_EXTRA)
    }
    set text [with_output_to_variable report { check_setup -verbose }]

    # Drop the asynchronous inputs from the missing input delays
    # They are bounded by set_max_delay -ignore_clock_latency instead. In
    # func the scan data pins at chain starts are untimed too, because the
    # scan inputs are cut there and the shift mode times them.
    set lines {}
    set section ""
    foreach line [split $report "\n"] {
        if {[regexp {^\s*$} $line]} continue
        if {[regexp {^Warning: There (are|is) \d+ input ports? missing set_input_delay} $line]} {
            set section input_delay
            continue
        }
        if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?} $line]} {
            set section endpoints
            continue
        }
        if {$section eq "endpoints"} {
            set name [string trim $line]
            if {$mode eq "func" && [string match */SI $name]} continue
            if {![regexp {^Warning} $line]} {
                # Accept a pin that a set_max_delay bound times
                set bound [find_timing_paths -to [get_pins -quiet $name] -path_delay max -group_path_count 1]
                if {[llength $bound] && [$bound is_path_delay]} {
                    puts "      note: $name is timed by set_max_delay alone"
                    continue
                }
                lappend lines "unconstrained endpoint: $name"
                continue
            }
        }
        if {[regexp {^Warning} $line]} {
            set section other
        } elseif {$section eq "input_delay" && [lsearch -exact $env(CHECK_ASYNC_PORTS) [string trim $line]] >= 0} {
            continue
        } elseif {$section eq "input_delay"} {
            lappend lines "input without a delay or bound: [string trim $line]"
            continue
        }
        lappend lines $line
    }
    if {[llength $lines]} {
        puts "FAIL  $mode: [llength $lines] lines from the setup checks"
        foreach line [lrange $lines 0 19] {
            puts "      $line"
        }
        incr failed
    } else {
        puts "PASS  $mode: no gap in the setup checks"
    }
}
if {$failed} {
    puts "constraint check of $env(LEVEL): FAILED"
    exit 1
}
puts "constraint check of $env(LEVEL): passed"

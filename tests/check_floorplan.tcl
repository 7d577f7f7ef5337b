# Floorplan and scan plan check

# expected floorplan and scan plan of each level
# utilization is the band for cells and macros over the placed core, which
# sits below the 56% target of the routed slice, channel the
# widest plain channel between macros, chains the count on each clock, and
# chain_spread the largest difference in length between chains of a clock.
set expected {
    lcr_slice {
        settings {CORE_UTILIZATION 0.56 MACRO_CHANNEL 6 MAX_ROUTING_LAYER M6}
        utilization {0.46 0.60}
        halo 0.5
        macro_orientation R0
        macro_columns 2
        macros_per_column 8
        pin_sides {trav_* west issue_in_* east hit_out_* east ring_* east scan_* east clk east rst_n east
                   test_mode east slice_id* east}
        chains {clk 16 ring_clk 1}
        chain_spread 2
    }
    lcr_top {
        settings {MAX_ROUTING_LAYER M7}
        halo 0.5
        channel 12
        slices {u_slice_nw R0 u_slice_sw MX u_slice_ne MY u_slice_se R180}
        pin_sides {trav0_* west trav1_* west trav2_* east trav3_* east issue_* north hit_* north
                   clk south rst_n south ring_* south scan_* south test_mode south}
        north_span 70
        south_span 40
        slice_chains {u_slice_nw 0 u_slice_sw 17 u_slice_ne 34 u_slice_se 51}
        slice_chain_count 17
        chains {clk 4 ring_clk 1}
        chain_spread 2
    }
}

set level $env(LEVEL)
set plan [dict get $expected $level]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}

# Read the placed design
read_lef $env(TECH_LEF)
if {[info exists env(CHECK_DEF)]} {
    foreach lef $env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $env(CHECK_DEF)
    puts "checking $level in $env(CHECK_DEF)"
} else {
    foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_db $env(CHECK_DB)
    puts "checking $level in $env(CHECK_DB)"
}
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
lassign $die_box die_x1 die_y1 die_x2 die_y2

# Compare the flow settings
dict for {name value} [dict get $plan settings] {
    if {![info exists env($name)]} {
        fail "setting $name is not given, expected $value"
    } elseif {$env($name) ne $value} {
        fail "setting $name is $env($name), expected $value"
    } else {
        pass "setting $name is $value"
    }
}

# Sort instances into macros and cells
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
proc box_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Check utilization
if {[dict exists $plan utilization]} {
    lassign [dict get $plan utilization] low high
    set utilization [expr {($cell_area + $macro_area) / (($die_x2 - $die_x1) * ($die_y2 - $die_y1))}]
    if {$utilization < $low || $utilization > $high} {
        fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $low $high]
    } else {
        pass [format "utilization %.3f" $utilization]
    }
}

# Check the halo around every macro
set halo [dict get $plan halo]
set cell_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    lappend cell_boxes [list [$inst getName] {*}[box_of $inst]]
}
set intruders 0
foreach macro $macros {
    lassign [box_of $macro] x1 y1 x2 y2
    set x1 [expr {$x1 - $halo + 0.001}]
    set y1 [expr {$y1 - $halo + 0.001}]
    set x2 [expr {$x2 + $halo - 0.001}]
    set y2 [expr {$y2 + $halo - 0.001}]
    foreach cell $cell_boxes {
        lassign $cell name cx1 cy1 cx2 cy2
        if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
            incr intruders
            if {$intruders <= 3} {
                puts "      $name lies within $halo um of [$macro getName]"
            }
        }
    }
}
if {$intruders} {
    fail "$intruders cells lie in macro halos of $halo um"
} else {
    pass "macro halos of $halo um are clear"
}

# Check the slice macro columns
if {[dict exists $plan macro_columns]} {
    set columns {}
    foreach macro $macros {
        if {[$macro getOrient] ne [dict get $plan macro_orientation]} {
            fail "macro [$macro getName] is [$macro getOrient], expected [dict get $plan macro_orientation]"
        }
        dict lappend columns [format %.3f [lindex [box_of $macro] 0]] $macro
    }
    if {[dict size $columns] != [dict get $plan macro_columns]} {
        fail "macros stand in [dict size $columns] columns, expected [dict get $plan macro_columns]"
    } else {
        pass "macros stand in [dict size $columns] columns"
    }
    dict for {x members} $columns {
        if {[llength $members] != [dict get $plan macros_per_column]} {
            fail "column at x $x holds [llength $members] macros, expected [dict get $plan macros_per_column]"
        }
    }

    # Keep the pin channel west of each column free of cells
    set channel_width [dict get $plan settings MACRO_CHANNEL]
    set in_channel 0
    dict for {x members} $columns {
        set bottoms [lmap macro $members { lindex [box_of $macro] 1 }]
        set tops [lmap macro $members { lindex [box_of $macro] 3 }]
        set y1 [tcl::mathfunc::min {*}$bottoms]
        set y2 [tcl::mathfunc::max {*}$tops]
        foreach cell $cell_boxes {
            lassign $cell name cx1 cy1 cx2 cy2
            if {$cx2 > $x - $channel_width + 0.001 && $cx1 < $x && $cy1 < $y2 && $cy2 > $y1} {
                incr in_channel
            }
        }
    }
    if {$in_channel} {
        fail "$in_channel cells lie in the $channel_width um pin channels of the macro columns"
    } else {
        pass "pin channels of $channel_width um are clear"
    }
}

# Check the slice copies and their channels
if {[dict exists $plan slices]} {
    dict for {name orientation} [dict get $plan slices] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "slice $name is missing"
        } elseif {[$inst getOrient] ne $orientation} {
            fail "slice $name orientation is [$inst getOrient], expected $orientation"
        } else {
            pass "slice $name is $orientation"
        }
    }
    foreach {lower upper} {u_slice_sw u_slice_nw u_slice_se u_slice_ne} {
        set lower_inst [$block findInst $lower]
        set upper_inst [$block findInst $upper]
        if {$lower_inst eq "NULL" || $upper_inst eq "NULL"} continue
        set gap [expr {[lindex [box_of $upper_inst] 1] - [lindex [box_of $lower_inst] 3]}]
        if {$gap > [dict get $plan channel] || $gap < 0} {
            fail [format "channel from %s to %s is %.3f um, limit %s" $lower $upper $gap [dict get $plan channel]]
        } else {
            pass [format "channel from %s to %s is %.3f um" $lower $upper $gap]
        }
    }
}

# Check the pin sides
proc pin_side {bterm} {
    global dbu die_x1 die_y1 die_x2 die_y2
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set distances [list [expr {$x - $die_x1}] west [expr {$die_x2 - $x}] east [expr {$y - $die_y1}] south [expr {$die_y2 - $y}] north]
    set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    list $nearest $x $y
}
set wrong_side 0
set unplaced 0
set span_miss 0
set centre [expr {($die_x1 + $die_x2) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
    }
    lassign [pin_side $bterm] side x y
    foreach {pattern wanted} [dict get $plan pin_sides] {
        if {![string match $pattern $name]} continue
        if {$side ne $wanted} {
            incr wrong_side
            if {$wrong_side <= 3} {
                puts "      $name is on the $side edge, expected $wanted"
            }
        }
        foreach {edge span} {north north_span south south_span} {
            if {$side eq $edge && [dict exists $plan $span] && abs($x - $centre) > [dict get $plan $span] / 2.0} {
                incr span_miss
                if {$span_miss <= 3} {
                    puts [format "      %s at x %.2f is outside the central %s um" $name $x [dict get $plan $span]]
                }
            }
        }
        break
    }
}
foreach {count message} [list $unplaced "ports have no pin" $wrong_side "pins are on the wrong edge" \
        $span_miss "pins lie outside their central stretch"] {
    if {$count} {
        fail "$count $message"
    } else {
        pass "no $message"
    }
}

# Check the routing layers of the pins
set top_layer [[[ord::get_db_tech] findLayer [dict get $plan settings MAX_ROUTING_LAYER]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                incr high_pins
            }
        }
    }
}
if {$level eq "lcr_slice" && $high_pins} {
    fail "$high_pins pin shapes lie above [dict get $plan settings MAX_ROUTING_LAYER]"
} else {
    pass "pin layers within the routing layers"
}

# Follow a net through buffers to the scan inputs, ports and block pins it reaches
proc reach {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend found [list block "[$inst getName]/$pin"]
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(?:CK)?(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follow a clock pin back to its port through buffers, inverters and clock gates
proc clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach pin {A CLK} {
                set input [[$driver getInst] findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# Trace the chains from their scan inputs
set lengths {}
set chained 0
set mixed 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "scan_in\[$chain\] is not connected"
        continue
    }
    set length 0
    set clocks {}
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set targets [reach $net]
        set flop [lsearch -inline -index 0 $targets flop]
        if {$flop ne ""} {
            set inst [lindex $flop 1]
            dict set clocks [clock_of [$inst findITerm CLK]] 1
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set end "open at [$inst getName]"
                break
            }
            continue
        }
        set block_pin [lsearch -inline -index 0 $targets block]
        set port [lsearch -inline -exact -index 1 $targets "scan_out\[$chain\]"]
        set end [expr {$port ne "" ? "port" : ($block_pin ne "" ? [lindex $block_pin 1] : "nowhere")}]
        break
    }
    incr chained $length
    if {$end eq "port" && $length > 0} {
        if {[dict size $clocks] > 1} {
            incr mixed
            fail "chain $chain mixes clocks [dict keys $clocks]"
        }
        dict lappend lengths [lindex [dict keys $clocks] 0] $length
    } elseif {[dict exists $plan slice_chains] && $length == 0 && [string match */scan_in* $end]} {
        lassign [split $end /] slice_name pin
        set expected_chain [expr {[dict get $plan slice_chains $slice_name] + [string range $pin 8 end-1]}]
        if {$expected_chain != $chain} {
            fail "scan_in\[$chain\] reaches $end"
        } else {
            dict incr slice_links $slice_name
        }
    } else {
        fail "chain $chain from scan_in\[$chain\] ends $end after $length flops"
    }
}

# Compare chain counts and lengths
dict for {clock count} [dict get $plan chains] {
    set found [expr {[dict exists $lengths $clock] ? [llength [dict get $lengths $clock]] : 0}]
    if {$found != $count} {
        fail "$found chains on $clock, expected $count"
        continue
    }
    set sorted [lsort -integer [dict get $lengths $clock]]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    if {$spread > [dict get $plan chain_spread]} {
        fail "chains on $clock range from [lindex $sorted 0] to [lindex $sorted end] flops"
    } else {
        pass "$count chains on $clock of [lindex $sorted 0] to [lindex $sorted end] flops"
    }
}
if {[dict exists $plan slice_chains]} {
    dict for {slice_name first} [dict get $plan slice_chains] {
        set links [expr {[info exists slice_links] && [dict exists $slice_links $slice_name] ? [dict get $slice_links $slice_name] : 0}]
        if {$links != [dict get $plan slice_chain_count]} {
            fail "$links scan inputs reach $slice_name, expected [dict get $plan slice_chain_count]"
        } else {
            pass "$links scan inputs reach their pins on $slice_name"
        }
    }
}

# Every scan flop must be on a chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
if {$scan_flops != $chained} {
    fail "$chained of $scan_flops scan flops are on a chain"
} else {
    pass "all $scan_flops scan flops are on a chain"
}

# Report
if {$failures} {
    puts "floorplan check of $level: $failures failed"
    exit 1
}
puts "floorplan check of $level: passed"

# Scan chain table of a database

# Write the netlist first, from the same database
source flow/common/write_netlist.tcl

set block [ord::get_db_block]

# The scan cell in any of its sizes
# The routed repair of the top may give a register a larger cell of the
# family (SDFHx4 for SDFHx1), with the same pins and function.
set scan_family [regsub {x[0-9]+_} $env(SCAN_CELL) {x*_}]
if {$scan_family eq $env(SCAN_CELL)} {
    error "no drive strength in the scan cell name $env(SCAN_CELL)"
}
proc is_scan_cell {inst} {
    string match $::scan_family [[$inst getMaster] getName]
}

# Collect the chain ends that a net reaches through buffers and inverters
# Each end carries the inversion of the buffer path in front of it. A scan
# input pin of a hard block (the slice at the top) ends the path too.
proc chain_loads {net inverted} {
    set found {}
    set seen {}
    set pending [list [list $net $inverted]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                lappend found [list port $chain $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getType] eq "BLOCK"} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                    lappend found [list block $inst $chain $inverted]
                }
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(?:CK)?(BUF|HB|INV)} [$master getName] -> kind]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                }
            }
        }
    }
    return $found
}

# Follow a chain segment from a net to a scan output or a block pin
# The scan cell has only QN, so every flop inverts.
proc follow_segment {chain net} {
    set flops 0
    set inverted 0
    set members {}
    while {1} {
        if {$net eq "NULL"} {
            error "chain $chain: open link after $flops flops"
        }
        set loads [chain_loads $net $inverted]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads after $flops flops, not one"
        }
        set load [lindex $loads 0]
        switch [lindex $load 0] {
            flop {
                lassign $load kind inst inverted
                if {![is_scan_cell $inst]} {
                    error "chain $chain: [$inst getName] is not a $::scan_family"
                }
                lappend members $inst
                incr flops
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm QN] getNet]
            }
            port {
                lassign $load kind end inverted
                return [list port $end $flops $inverted $members]
            }
            block {
                lassign $load kind inst pin inverted
                return [list block $inst $pin $flops $inverted $members]
            }
        }
    }
}

# Read the slice table when the slices are simulated as netlists
set slice_chains {}
if {[info exists env(SCAN_SLICE_CHAINS)] && $env(SCAN_SLICE_CHAINS) ne ""} {
    set file [open $env(SCAN_SLICE_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set slice_chains [lindex $line 1] [lrange $line 2 3]
        }
    }
    close $file
}

# Trace every chain from its scan input
set slice_names {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
set slice_width 17
set lines {}
set on_chain {}
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        dict set inputs $chain $bterm
    }
}
foreach chain [lsort -integer [dict keys $inputs]] {
    set segment [follow_segment $chain [[dict get $inputs $chain] getNet]]
    lappend on_chain {*}[lindex $segment end]
    if {[lindex $segment 0] eq "port"} {
        lassign $segment kind end flops inverted
        if {$end != $chain} {
            error "chain $chain ends at scan_out\[$end\]"
        }
        lappend lines "chain $chain $flops $inverted"
        puts [format "chain %2d: %5d flops, %s" $chain $flops [expr {$inverted ? "inverting" : "not inverting"}]]
        continue
    }

    # Check the block pin against the interface
    lassign $segment kind inst pin flops_in inverted_in
    set index [lsearch -exact $slice_names [$inst getName]]
    if {$index < 0 || $index * $slice_width + $pin != $chain} {
        error "chain $chain reaches [$inst getName] scan_in\[$pin\]"
    }
    lappend lines "reach $chain [expr {$index * $slice_width + $pin}] $flops_in $inverted_in"

    # Continue from the block's scan output
    set segment [follow_segment $chain [[$inst findITerm "scan_out\[$pin\]"] getNet]]
    lappend on_chain {*}[lindex $segment end]
    lassign $segment kind end flops_out inverted_out
    if {$kind ne "port" || $end != $chain} {
        error "chain $chain does not leave [$inst getName] for scan_out\[$chain\]"
    }
    set text [format "chain %2d: %d flops to %s scan_in\[%d\], %d from its scan_out" \
        $chain $flops_in [$inst getName] $pin $flops_out]
    if {[dict exists $slice_chains $pin]} {
        lassign [dict get $slice_chains $pin] slice_flops slice_inverted
        set flops [expr {$flops_in + $slice_flops + $flops_out}]
        set inverted [expr {$inverted_in ^ $slice_inverted ^ $inverted_out}]
        lappend lines "chain $chain $flops $inverted"
        append text ", $flops in all"
    }
    puts $text
}

# Check that every scan flop is on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_cell $inst]} {
        incr scan_flops
    }
}
set chained [llength [lsort -unique $on_chain]]
if {$chained != [llength $on_chain]} {
    error "a scan flop is on more than one chain"
}
if {$chained != $scan_flops} {
    error "$chained of $scan_flops scan flops are on a chain"
}
puts "scan flops: $scan_flops, every one on a chain"

set file [open $env(SCAN_CHAINS_FILE) w]
puts $file [join $lines \n]
close $file
puts "chain table written to $env(SCAN_CHAINS_FILE)"

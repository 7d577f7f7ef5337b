# Targets outside the sign-off checks

# specification's limits
set hold_share_limit 7.0
set slvt_share_limit 35.0
set aspect_low 1.8
set aspect_high 2.2
set utilization_target 56.0
set utilization_tolerance 3.0
set channel_limit 12.0

set failures 0
proc judge {name value ok text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-18s %s" $name $text]
    } else {
        puts [format "FAIL  %-18s %s" $name $text]
        incr failures
    }
}

# Read the database
source $env(FLOW_DIR)/common/libraries.tcl
if {![file exists $env(CHECK_DB)]} {
    puts "FAIL  database           $env(CHECK_DB) does not exist"
    exit 1
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "targets of $env(LEVEL) in $env(CHECK_DB)"

# Count cells, hold buffers and SLVT cells
set cell_count 0
set cell_area 0.0
set hold_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] eq $env(TAP_CELL)} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match $env(HOLD_BUFFER_NAMES) [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
if {$cell_count == 0} {
    puts "FAIL  cells              no standard cells found"
    exit 1
}

# Report this level's own hold-buffer share
# The limit holds for the assembled unit, the top with the slice placed
# four times, so it is judged at the top from both levels' figures.
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE hold_buffers_own %.2f%% (%.1f of %.1f um2 of cell area in %s)" \
    $hold_share $hold_area $cell_area $env(LEVEL)]
if {[info exists env(CHECK_FIGURES_OUT)]} {
    set figures [open $env(CHECK_FIGURES_OUT) w]
    puts $figures "level $env(LEVEL)"
    puts $figures "database $env(CHECK_DB)"
    puts $figures [format "hold_area_um2 %.4f" $hold_area]
    puts $figures [format "cell_area_um2 %.4f" $cell_area]
    close $figures
}

# Judge the unit's hold-buffer share at the top
if {$env(LEVEL) eq "lcr_top"} {
    set slice_hold ""
    set slice_cells ""
    if {![info exists env(CHECK_SLICE_FIGURES)] || ![file exists $env(CHECK_SLICE_FIGURES)]} {
        judge unit_hold_buffers 0 0 "the slice's figures were not found"
    } else {
        set figures [open $env(CHECK_SLICE_FIGURES)]
        foreach line [split [read $figures] "\n"] {
            regexp {^hold_area_um2 ([0-9.]+)$} $line -> slice_hold
            regexp {^cell_area_um2 ([0-9.]+)$} $line -> slice_cells
        }
        close $figures
        set copies 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "lcr_slice"} {
                incr copies
            }
        }
        if {$slice_hold eq "" || $slice_cells eq "" || $slice_cells <= 0 || $copies == 0} {
            judge unit_hold_buffers 0 0 "the slice's figures in $env(CHECK_SLICE_FIGURES) could not be read, or no slice is placed"
        } else {
            set unit_hold [expr {$copies * $slice_hold + $hold_area}]
            set unit_cells [expr {$copies * $slice_cells + $cell_area}]
            set unit_share [expr {100.0 * $unit_hold / $unit_cells}]
            puts [format "FIGURE hold_buffers_slice %.2f%% (%.1f of %.1f um2, counted %d times)" \
                [expr {100.0 * $slice_hold / $slice_cells}] $slice_hold $slice_cells $copies]
            judge unit_hold_buffers $unit_share [expr {$unit_share < $hold_share_limit}] \
                [format "%.2f%% of the unit's %.1f um2 of cell area (%d slices and the top), limit under %.1f%%" \
                $unit_share $unit_cells $copies $hold_share_limit]
        }
    }
}

# Judge threshold voltages
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
judge slvt_cells $slvt_share [expr {$slvt_share <= $slvt_share_limit}] \
    [format "%.2f%% of %d cells, limit %.1f%%" $slvt_share $cell_count $slvt_share_limit]

# Judge the slice's utilization
# Cells, taps and macros over the core area, fillers left out. The
# specification sizes the outline for 56% of the routed slice; a layout
# within 3 points of it passes.
if {$env(LEVEL) eq "lcr_slice"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set utilization [expr {100.0 * $used / $core_area}]
    judge utilization $utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% of %.1f um2 (cells, taps and macros), target %.0f%% within %.0f points" \
        $utilization $core_area $utilization_target $utilization_tolerance]
}

# Judge the plain channels between the slices at the top
# Each south copy faces the north copy above it across a channel that holds
# no logic; its height is measured between the placed outlines.
if {$env(LEVEL) eq "lcr_top"} {
    foreach {lower upper} {u_slice_sw u_slice_nw u_slice_se u_slice_ne} {
        set lower_inst [$block findInst $lower]
        set upper_inst [$block findInst $upper]
        if {$lower_inst eq "NULL" || $upper_inst eq "NULL"} {
            judge channel 0 0 "$lower or $upper is missing"
            continue
        }
        set gap [expr {([[$upper_inst getBBox] yMin] - [[$lower_inst getBBox] yMax]) / double($dbu)}]
        judge "channel $lower" $gap [expr {$gap >= 0 && $gap <= $channel_limit}] \
            [format "%.2f um from %s up to %s, limit %.0f um" $gap $lower $upper $channel_limit]
    }
}

# Judge the die's shape at the top
if {$env(LEVEL) eq "lcr_top"} {
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set aspect [expr {$height / $width}]
    judge die_aspect $aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
        [format "%.1f x %.1f um, %.2f to 1, expected %.1f to %.1f" $width $height $aspect $aspect_low $aspect_high]
}

puts "targets: $failures failed"
exit [expr {$failures > 0}]

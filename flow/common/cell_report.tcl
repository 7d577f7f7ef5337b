# Cell area, hold buffers and threshold voltages

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master getName] eq $env(TAP_CELL)} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match $env(HOLD_BUFFER_NAMES) [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
puts [format "cells: %d, area %.1f um2" $cell_count $cell_area]
puts [format "hold buffers: %d, area %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
puts [format "SLVT cells: %d, %.2f%% of cells" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# Slice routing additions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]

# Keep M5 off the pin edge of macros that sit off the M5 tracks
# Column one starts 36 nm past an M5 track, so M5 wires and vias on that
# track overlap the macros' M4 pins, and the first detailed route left 1,479
# violations along that edge. M4 reaches the pins from the channel instead.
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] origin count pitch
set present 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        incr present
    }
}
set blocked 0
foreach inst [$block getInsts] {
    if {$present || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box xMin] - $origin) % $pitch == 0} continue
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.060 * $dbu)}] [$box yMin] \
        [expr {[$box xMin] + round(0.036 * $dbu)}] [$box yMax]
    incr blocked
}
if {$blocked} {
    puts "macro pin edges kept free of M5: $blocked"
}

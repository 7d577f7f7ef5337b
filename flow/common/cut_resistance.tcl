# Cut resistance for extraction
#
# The kit's wire script gives each via layer its resistance in kilohms
# (1.72e-2 for V1), and the extractor reads the layer's figure as ohms, so
# the flow's parasitics counted every cut about a thousand times too light.
# Sign-off extracts with 17.2 ohm a V1 cut. Each cut layer gets its figure
# in ohms here; sourced after the wire script, once a session.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set ohms [$layer getResistance]
    if {$ohms > 0 && $ohms < 1} {
        $layer setResistance [expr {$ohms * 1000.0}]
    }
}

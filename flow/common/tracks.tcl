# Routing tracks of both levels

# The kit's tracks, except that the M6 tracks start 20 nm up instead of 16.
# A slice's edge pins sit on its own tracks, at 12 nm above a multiple of
# 48 nm on M4 and at the M6 offset above a multiple of 64 nm on M6. A copy
# flipped about the x axis puts a pin at bottom + height - y. One bottom edge
# then meets both layers' tracks only if the two offsets agree modulo 8 nm,
# in the copy as placed and in the flipped one, and 12 and 16 do not. With
# 20, unflipped copies sit on a multiple of 0.192 um and flipped ones with
# bottom + height at 0.168 um above one. Both levels use this grid.
set m6_track_offset 0.020
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set tracks_block [ord::get_db_block]
set tracks_layer [[ord::get_db_tech] findLayer M6]
set tracks_grid [$tracks_block findTrackGrid $tracks_layer]
if {$tracks_grid eq "NULL"} {
    error "the kit gives M6 no tracks"
}
lassign [$tracks_grid getGridPatternX 0] x_origin x_count x_pitch
lassign [$tracks_grid getGridPatternY 0] y_origin y_count y_pitch
set tracks_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
odb::dbTrackGrid_destroy $tracks_grid
make_tracks M6 -x_offset [expr {$x_origin / double($tracks_dbu)}] -x_pitch [expr {$x_pitch / double($tracks_dbu)}] \
    -y_offset $m6_track_offset -y_pitch [expr {$y_pitch / double($tracks_dbu)}]
puts [format "M6 tracks: x from %.3f every %.3f um, y from %.3f every %.3f um" \
    [expr {$x_origin / double($tracks_dbu)}] [expr {$x_pitch / double($tracks_dbu)}] \
    $m6_track_offset [expr {$y_pitch / double($tracks_dbu)}]]

# Detailed route options of the placement tool

# Let wires reach pins that miss the tracks
# A slice copy flipped about the x axis cannot meet the M4 and M6 tracks at
# once, and its pins miss them by up to 4 nm, which left 5,580 slice pins of
# the top without an access point (DRT-0073).
if {[info exists env(ROUTE_OFF_TRACK)] && $env(ROUTE_OFF_TRACK)} {
    lappend route_options -spread_off_track
}

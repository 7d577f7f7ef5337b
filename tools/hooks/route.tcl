# Detailed route options of the placement tool

# Let wires reach pins that miss the tracks
# Set ROUTE_OFF_TRACK for a level whose block pins miss its tracks. No level
# sets it since both levels share the M6 track offset that puts every slice
# copy's pins on the tracks.
if {[info exists env(ROUTE_OFF_TRACK)] && $env(ROUTE_OFF_TRACK)} {
    lappend route_options -spread_off_track
}

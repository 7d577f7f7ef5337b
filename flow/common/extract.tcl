# Extraction as sign-off extracts

# The router's own extraction reads nets of 1 to 5 fF about 9% heavier and
# nets over 15 fF about 5% lighter than the open extractor that sign-off
# runs, which moved hold at the top's traversal inputs by up to 8 ps between
# the flow and sign-off (runs top-f17 to top-f19). Every stage that judges a
# routed layout therefore takes its parasitics from that extractor, run on
# the stage's DEF in a session of its own.
proc extract_as_signoff {spef} {
    set def [file rootname $spef]_extract.def
    set log [file rootname $spef]_extract.log
    write_def $def
    set ::env(RC_DEF) $def
    set ::env(RC_SPEF) $spef
    file delete -force $spef
    set script [file join $::env(FLOW_DIR) common rc_extract.tcl]
    if {[catch {exec {*}$::env(EXTRACT_RUN) $script > $log 2>@1} message]} {
        error "extraction of $def failed: $message (see $log)"
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![string match "*extraction written: $spef*" $text] || ![file exists $spef]} {
        error "extraction of $def wrote no parasitics (see $log)"
    }
    file delete $def
    puts "extracted $spef"
}

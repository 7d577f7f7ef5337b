# Parasitic extraction of a routed DEF

# Read the layout
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(RC_DEF)

# Give the cut layers the kit's via resistance in ohms
# The kit's wire script states it in kilohms, and this session reads no
# library to set its units, so the figures are taken from the script's text.
set file [open $env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $file
if {$cuts == 0} {
    error "no via resistance found in $env(PLATFORM_DIR)/setRC.tcl"
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(RC_RULES)
write_spef $env(RC_SPEF)
puts "extraction written: $env(RC_SPEF)"

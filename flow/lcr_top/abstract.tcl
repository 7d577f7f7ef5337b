# Slice abstract views

set corner $env(VIEW_CORNER)
set view_dir $env(VIEW_DIR)
file mkdir $view_dir

# Read the kit at this corner only
# A session with several corners gives every view the slow clock to output,
# which hides hold misses at the top.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}

# Read the slice's latest database
# A routed database has its clock tree, so the views carry its latency.
read_db $env(SLICE_DB)
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
set ::clock_tree_built $routed

# Read the slice constraints without their input drivers
# The timing model would count the driving cell into every arc, so the top
# would read hold from the slice about 25 ps better than flat timing.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
source $env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common cut_resistance.tcl]
if {$routed} {
    # Extraction alone leaves the timer's drivers unannotated in this tool,
    # so the parasitics are written and read back before the view is made.
    # Views written without them put the slice's clock insertion at SS at
    # 181 to 213 ps, where the final slice reads 249 to 290 ps.
    source [file join [file dirname [info script]] .. common extract.tcl]
    extract_as_signoff $view_dir/lcr_slice_$corner.spef
    read_spef $view_dir/lcr_slice_$corner.spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name lcr_slice_$corner -cell_name lcr_slice $view_dir/lcr_slice_$corner.lib
puts "timing view: $view_dir/lcr_slice_$corner.lib"

# Write the layout view once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/lcr_slice.lef
    puts "layout view: $view_dir/lcr_slice.lef"
}

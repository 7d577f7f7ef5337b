# Timing and layout views of a level

set name $env(VIEW_NAME)
set corner $env(VIEW_CORNER)
set view_dir $env(VIEW_DIR)
file mkdir $view_dir

# Read the kit and the macro views at this corner only
# A session with several corners gives every view the slow clock to output,
# which hides hold misses at the next level.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(VIEW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}

# Read the final database
read_db $env(VIEW_DB)
set ::clock_tree_built 1

# Read the constraints without their input drivers
# The timing model would count the driving cell into every arc, as in the
# slice views, so hold read from the view would come out better than flat.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
source $env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]

# Extract as sign-off does and read the parasitics back
# Extraction alone leaves the timer's drivers unannotated in this router.
source [file join [file dirname [info script]] extract.tcl]
set spef $view_dir/${name}_$corner.spef
extract_as_signoff $spef
read_spef $spef
report_parasitic_annotation > $view_dir/${name}_${corner}_annotation.rpt
set file [open $view_dir/${name}_${corner}_annotation.rpt]
set annotation [read $file]
close $file
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != 0} {
    puts "FAIL: $spef leaves drivers unannotated"
    exit 1
}

# Write the timing view
write_timing_model -library_name ${name}_$corner -cell_name $name $view_dir/${name}_$corner.lib
puts "timing view: $view_dir/${name}_$corner.lib"

# Write the layout view once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
    puts "layout view: $view_dir/$name.lef"
}

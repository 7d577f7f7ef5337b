# Synthesis script

set top $env(SYNTH_TOP)
set out_dir [file dirname $env(SYNTH_NETLIST)]

# Read cell and macro libraries, macros last
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $env(DONT_USE)

# Keep every register as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set rtl_options [list -top $top -include rtl]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Constrain and build
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_thread_count $env(THREADS)
synthesize

# Report and write
report_results
report_cell_usage -flat > $out_dir/1_synth_cells.rpt
report_design_area > $out_dir/1_synth_area.rpt
report_checks -path_count 20 > $out_dir/1_synth_timing.rpt
write_netlist $env(SYNTH_NETLIST)

# Dodger-LCR top, scan shift

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% when the slices are read flat, because they have only a typical view. A slice's timing view already holds it.
set slices_flat [expr {![llength [get_lib_cells -quiet */lcr_slice]]}]
if {$slices_flat} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
}

# Hold the chains in shift with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# outside driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean register arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains, chain 16 of each slice and chain 72 on ring_clk
set ring_chains {16 33 50 67 72}
set scan_in_clk {}
set scan_in_ring {}
set scan_out_clk {}
set scan_out_ring {}
for {set chain 0} {$chain < 73} {incr chain} {
  if {$chain in $ring_chains} {
    lappend scan_in_ring "scan_in\[$chain\]"
    lappend scan_out_ring "scan_out\[$chain\]"
  } else {
    lappend scan_in_clk "scan_in\[$chain\]"
    lappend scan_out_clk "scan_out\[$chain\]"
  }
}

# ports on clk
set clk_inputs [get_ports [concat {trav*_in_status[*] trav*_in_record[*] issue_valid issue_data[*] hit_ready test_mode scan_en} $scan_in_clk]]
set clk_outputs [get_ports [concat {trav*_out_status[*] trav*_out_record[*] issue_ready hit_valid hit_data[*]} $scan_out_clk]]
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs

# ports on ring_clk
set ring_inputs [get_ports [concat {ring_in[*]} $scan_in_ring]]
set ring_outputs [get_ports [concat {ring_out[*]} $scan_out_ring]]
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs

# Bound the asynchronous resets to two clk periods of the functional mode, as in that mode. With test_mode high they bypass the synchronizers and reach register data pins directly.
set_max_delay 1666 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the ring crossings inside the slices when they are read flat, with the slices' own bound of one functional clk period. Each is a toggle handshake through a two-flop synchronizer with its data held stable.
if {$slices_flat} {
  set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

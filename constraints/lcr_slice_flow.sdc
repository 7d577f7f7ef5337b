# Slice constraints for layout from the clock tree on
#
# The functional constraints with the scan enable left free, so that hold
# repair also sees the shift paths: scan inputs into the chains and the
# links between chain neighbours. Sign-off times those in the shift mode,
# where scan_in[10] missed hold by 11 ps at FF on a layout repaired with the
# functional constraints alone. Sign-off does not read this file.

set clk_period 833
set traversal_budget 575
source [file join [file dirname [info script]] lcr_slice_clocks.sdc]

# Keep the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] lcr_slice_ports.sdc]

# Scan ports keep the shift mode's minimum of 0. Their maximum of 4.5 ns is
# cut to 400 ps, which an 833 ps period can meet, so that setup repair leaves
# the short chain ends alone.
set_input_delay {*}$main_clock -max 400 [get_ports $scan_main_in]
set_output_delay {*}$main_clock -max 400 [get_ports $scan_main_out]

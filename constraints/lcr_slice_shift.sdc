# Slice constraints, scan shift

set clk_period 10000
set traversal_budget 4035
source [file join [file dirname [info script]] lcr_slice_clocks.sdc]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, so that the tester drives the resets
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] lcr_slice_ports.sdc]

# Slice constraints, functional mode

set clk_period 833
set traversal_budget 575
source [file join [file dirname [info script]] lcr_slice_clocks.sdc]

# Hold the test inputs at their functional values
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] lcr_slice_ports.sdc]

# Scan data moves only while scan_en is high, which the shift mode times
set_false_path -from [get_ports {scan_in[*]}]
# Scan outputs carry chain data only in shift, which times them
set_false_path -to [get_ports {scan_out[*]}]

# Top constraints for layout from the clock tree on
#
# The functional constraints with the scan enable freed and the scan ports
# timed, so that hold repair also sees the shift paths: scan inputs into the
# top's chains and the links between chain neighbours. Sign-off times those
# in the shift mode, where scan_in[72] missed hold by 37 ps at SS on a
# layout repaired with the functional constraints alone. Sign-off does not
# read this file.

source [file join [file dirname [info script]] lcr_top_func.sdc]

# Free the scan enable that the functional mode holds low
unset_case_analysis [get_ports scan_en]

# Time the scan ports that the functional mode cuts
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

# The shift mode's maximum of 4 ns is cut to 400 ps on the clk chains, which
# an 833 ps period can meet, so that setup repair leaves the short chain
# ends alone. The minimum of 0 stays.
set_input_delay {*}$clk_outside -max 400 [get_ports $scan_in_clk]
set_output_delay {*}$clk_outside -max 400 [get_ports $scan_out_clk]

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

# Only hold is repaired on the scan ports here, since shift runs at 10 ns.
# A maximum of 400 ps on the clk chains, which a slice's chain end cannot
# meet (its scan output leaves 425 ps after its clock pin at SS), had the
# repair string up to 15 buffers behind it in run top-e6.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Traversal output budgets against the reference register's early arrival
# On an output the layout timer takes the budget's reference register at the
# late end of its variation for hold and at the early end for setup, where
# sign-off takes the early end for hold and the late end for setup. On the
# traversal outputs, whose slices share no clock path with the reference,
# the layout timer therefore asks about 39 ps more hold and setup at FF than
# sign-off, and about 70 ps more setup at SS (top-f16: trav0_out_record[1105]
# at +66.8 ps of setup in sign-off and -3.7 ps in the flow on the same
# parasitics). In top-f16, 12,351 hold buffers sat on these outputs, where
# sign-off read 60 to 89 ps of hold at FF. Both budgets give 30 ps of that
# back, so that the flow stays the stricter of the two at every corner. The
# north outputs leave spine registers that share the register tree with the
# reference, where the layout timer takes common-path credit that sign-off
# does not: given the same 30 ps, hit_data[423] missed setup at SS by 2.5 ps
# in sign-off (top-f20). The reference register exists only once the tree is
# built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_output_delay {*}$clk_outside -min 30 $trav_outputs
  set_output_delay {*}$clk_outside -max 510 $trav_outputs
}

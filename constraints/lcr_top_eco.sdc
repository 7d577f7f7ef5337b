# Top constraints for the routed repair
#
# Those of the layout from the clock tree on, with setup margin on the
# spine's paths into the slices. Sign-off does not read this file.

source [file join [file dirname [info script]] lcr_top_flow.sdc]

# Setup margin on the slices' spine inputs
# At these pins the top times the slices through their timing views, which
# read a path into a slice up to 3.7 ps more kindly than flat timing of both
# levels: in top-f26, main_reset to slice u_slice_sw's queue bank read
# enable through hit_out_ready had +2.4 ps of setup at SS through the view
# and -1.1 ps flat. A maximum delay of one period less the margin keeps the
# clock latencies and uncertainty of the clk check and asks the repair for
# that margin on these pins alone. Hold is not changed.
set spine_margin 10
set spine_period [get_property [get_clocks clk] period]
set_max_delay [expr {$spine_period - $spine_margin}] \
  -to [get_pins -quiet {u_slice_*/hit_out_ready u_slice_*/issue_in_valid u_slice_*/issue_in_record[*]}]

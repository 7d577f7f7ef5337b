# Slice interface

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# A budget is the delay outside the slice, counted from the mean clock
# arrival at the registers. Each is the top's budget at its own pin plus the
# top's share of the path, so that the two levels add up to one period.
#
# Traversal ports get 540 ps at the top's pin. The top adds its port buffer
# and about 5 um of wire in the edge band, which is 29 ps at SS for a BUFx4
# into the slice's port buffer, or 35 ps with derate and rounding. The budget
# is therefore 575 ps each way, and 258 ps remain inside the slice.
#
# The spine registers the issue and hit ports, so their 415 ps at the top's
# pins ends at the spine. A slice sees a spine register (49 ps clock to
# output at SS) and about 150 um of wire in three BUFx4 stages (49 ps each).
# With derate that is 210 ps on the inputs. The outputs see the same wire and
# the spine register's setup of 22 ps, which is 180 ps.
#
# The ring moves one word per ring_clk period from station to station. Each
# slice keeps 4 ns inside, and the top's hop of up to 300 um of wire between
# slices takes at most 2 ns, so both ring budgets are 6 ns.
#
# Scan ports get 4 ns at the top's south edge, plus the top's port buffer and
# about 400 um of buffered wire to the slice's mid-height, so 4500 ps.
#
# In shift the traversal ports get the top's 4 ns plus the same 35 ps. The
# other budgets stay as above, because they do not follow the period.

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# traversal ports, outer edge
set traversal_in [get_ports {trav_in_status[*] trav_in_record[*]}]
set traversal_out [get_ports {trav_out_status[*] trav_out_record[*]}]
set_input_delay {*}$main_clock -max $traversal_budget $traversal_in
set_input_delay {*}$main_clock -min 0 $traversal_in
set_output_delay {*}$main_clock -max $traversal_budget $traversal_out
set_output_delay {*}$main_clock -min 0 $traversal_out

# issue and hit ports, inner edge
set spine_in [get_ports {issue_in_valid issue_in_record[*] hit_out_ready}]
set spine_out [get_ports {issue_in_ready hit_out_valid hit_out_record[*]}]
set_input_delay {*}$main_clock -max 210 $spine_in
set_input_delay {*}$main_clock -min 0 $spine_in
set_output_delay {*}$main_clock -max 180 $spine_out
set_output_delay {*}$main_clock -min 0 $spine_out

# ring ports
set_input_delay {*}$ring_clock -max 6000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clock -max 6000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out[*]}]

# scan ports, chains 0 to 15 on clk and chain 16 on ring_clk
set scan_main_in {}
set scan_main_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_main_in "scan_in\[$chain\]"
    lappend scan_main_out "scan_out\[$chain\]"
}
set_input_delay {*}$main_clock -max 4500 [get_ports $scan_main_in]
set_input_delay {*}$main_clock -min 0 [get_ports $scan_main_in]
set_output_delay {*}$main_clock -max 4500 [get_ports $scan_main_out]
set_output_delay {*}$main_clock -min 0 [get_ports $scan_main_out]
set_input_delay {*}$ring_clock -max 4500 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[16]}]

# resets and slice address
# The resets are asynchronous at the pins and pass a local synchronizer, so they are bounded to one main clock period
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold does not apply to an asynchronous reset
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# slice_id is tied at the top and never switches in use, so it is bounded like the resets
set_max_delay 833 -ignore_clock_latency -from [get_ports {slice_id[*]}]
# Hold does not apply to a tied input
set_false_path -hold -from [get_ports {slice_id[*]}]

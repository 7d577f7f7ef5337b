# Dodger-LCR top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size ceiling for the top's own cells, twice the estimate of 25,000
cells = 50000

[limits]
# 3% per rail in all, 2% of it at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# main clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# main clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# ring clock, both modes
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# traversal step ports, west and east edges
[[timing.port]]
name = ["trav*"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

# ray issue and hit return, north edge
[[timing.port]]
name = ["issue_*", "hit_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# configuration ring, south edge
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outside driver and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# unit throughput, 4 x 16 lanes
[[goal]]
figure = "bench_ray_steps_per_cycle"
min = 64.0

# step result to refilled packet
[[goal]]
figure = "bench_step_latency_cycles"
max = 6.0

# die outline fixed at RTL freeze, 251.964 x 532.170 um around the slices
[[goal]]
figure = "die_area_um2"
max = 134088.0

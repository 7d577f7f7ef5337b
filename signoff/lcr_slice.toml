include = "signoff/lcr_slice.limits.toml"
design = "designs/lcr_slice.json"

[files]
synth = "build/lcr_slice/1_synth.v"
def = "build/lcr_slice/6_final.def"
gds = "build/lcr_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# idle issue slots at the slice's own pins, which the spine never forwards
[[extra_bench]]
top = "lcr_slice_tb"
files = ["model/lcr_model.sv", "tb/lcr_bench_pkg.sv", "tb/lcr_slice_tb.sv"]
plusargs = ["+test=idle_slot +seed=12"]

[[mode]]
name = "func"
sdc = ["constraints/lcr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcr_slice_shift.sdc"]

# Port budgets of the slice, derived from the top's locked budgets in the
# slice's port constraints
[[timing.port]]
name = ["trav*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["trav*"]
modes = ["shift"]
input_ns = [0.0, 4.035]
output_ns = [0.0, 4.035]

[[timing.port]]
name = ["issue_in_valid", "issue_in_record*", "hit_out_ready"]
input_ns = [0.0, 0.21]

[[timing.port]]
name = ["issue_in_ready", "hit_out_valid", "hit_out_record*"]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched after synthesis. The RTL declares the scan ports, with
# scan_out tied low, so functional equivalence holds scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the floorplan and placement stages, after synthesis"

# Crossings between clk and ring_clk, as the specification's ring station
# and reset sections describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.req", "u_ring_station.ack"]
reason = "toggle request (ring_clk to clk) and acknowledge (clk to ring_clk) of the ring station's handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.held_address", "u_ring_station.held_read", "u_ring_station.held_write_data"]
reason = "held on ring_clk from the request toggle until the acknowledge returns; the clk side reads them only while serve, from the synchronized request, is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.read_hold"]
reason = "held on clk from the serve until the next request; the ring_clk side loads it only on complete, from the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-flop synchronizer and two plain stages in each clock domain"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to a constant for each copy at the top and never switches"

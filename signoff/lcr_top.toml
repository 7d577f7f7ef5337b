include = "signoff/lcr_top.limits.toml"
design = "designs/lcr_top.json"
# The top's constraint audit traces every port on its own in a whole run
# (8,923 ports, before and after the exceptions); at SS in func it ran past
# 180 minutes on the layout of top-f7, while the one in shift ended after
# about 172, so every time-out is multiplied by six.
patience = 6

[files]
synth = "build/lcr_top/1_synth.v"
def = "build/lcr_top/6_final.def"
gds = "build/lcr_top/6_final.gds"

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

# command spacing on the configuration ring, on every slice over many phases
[[extra_bench]]
top = "lcr_ring_spacing_tb"
files = ["model/lcr_model.sv", "tb/lcr_bench_pkg.sv", "tests/ring_spacing_tb.sv"]
plusargs = ["+seed=13"]

[[mode]]
name = "func"
sdc = ["constraints/lcr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcr_top_shift.sdc"]

# hardened slice, placed four times
[[macro]]
name = "lcr_slice"
lef = "build/lcr_top/slice_views/lcr_slice.lef"
gds = "build/lcr_slice/6_final.gds"
lib = { slow = "build/lcr_top/slice_views/lcr_slice_slow.lib", typical = "build/lcr_top/slice_views/lcr_slice_typical.lib", fast = "build/lcr_top/slice_views/lcr_slice_fast.lib" }

# scan ports in func carry the shift budget and are cut by false paths
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan is stitched after synthesis. The RTL declares the scan ports, with
# the top's own chain outputs tied low, so functional equivalence holds
# scan_en at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the floorplan and placement stages, after synthesis"

# The resets into the slices, which synchronize each reset locally; the
# slice's own sign-off checks those synchronizers as reset crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice_nw.rst_n", "u_slice_sw.rst_n", "u_slice_ne.rst_n", "u_slice_se.rst_n", "u_slice_nw.ring_rst_n", "u_slice_sw.ring_rst_n", "u_slice_ne.ring_rst_n", "u_slice_se.ring_rst_n"]
modes = ["func"]
reason = "each slice takes both raw resets at its pins and releases them through its own two-flop synchronizers, which the slice's sign-off checks as reset crossings"

# The resets into the spine's own synchronizers, as the specification's
# reset section describes them
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-flop synchronizer in each clock domain of the spine"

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

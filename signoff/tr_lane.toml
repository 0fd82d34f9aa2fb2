include = "signoff/tr_lane.limits.toml"
design = "designs/tr_lane.json"

[files]
synth = "build/tr_lane/1_synth.v"
def = "build/tr_lane/10_finish.def"
gds = "build/tr_lane/tr_lane.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/tr_lane/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/tr_lane/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tr_lane/shift.sdc"]

# The lane's port budgets: 40% of the period inside the lane and 60% at the top, on every port.
# Minimum delays are the top's: 30 ps into the lane, 20 ps of hold at the top's registers.
[[timing.port]]
name = ["*"]
modes = ["func_a"]
input_ns = [0.030, 0.5647]
output_ns = [-0.020, 0.5647]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func_b"]
input_ns = [0.030, 0.7999]
output_ns = [-0.020, 0.7999]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.030, 3.0]
output_ns = [-0.020, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The kit's view of the SRAM carries placeholder internal power; sign-off gets a copy without it and
# counts the 3 mW of the limits instead.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/tr_lane/fakeregfile_128x64.lib" }
model = ["rtl/model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched after placement; the RTL ties scan_out low"

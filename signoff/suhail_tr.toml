include = "signoff/suhail_tr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/suhail_tr/1_synth.v"
def = "build/suhail_tr/10_finish.def"
gds = "build/suhail_tr/suhail_tr.gds"

# The lanes are hardened: views from the lane's own flow and its sign-off run.
[[macro]]
name = "tr_lane"
lef = "build/tr_lane/tr_lane.lef"
gds = "build/tr_lane/tr_lane.gds"
lib = { slow = "build/tr_lane/tr_lane_ss.lib", typical = "build/tr_lane/tr_lane_tt.lib", fast = "build/tr_lane/tr_lane_ff.lib" }
report = "build/signoff/tr_lane/report.json"

# The SRAM inside each lane: the project's model, and the kit's view without its placeholder internal power.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/tr_lane/fakeregfile_128x64.lib" }
model = ["rtl/model/fakeregfile_128x64.v"]

[[mode]]
name = "func_a"
sdc = ["constraints/suhail_tr/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/suhail_tr/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/suhail_tr/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched and its flops swapped for scan flops in layout; the lanes' chains come with their layout"

# Resets, select and the clock muxes' enables cross between clk_a, clk_b, scan_clk and clk_core.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_a", "func_b"]
reason = "an outside pin, asserted at once and released through a two-register synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronizer's output released during shift, so rst_n reaches no register's data"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test session; the tester gives four scan_clk cycles after it changes"

[[crossing]]
scheme = "synchroniser"
from = ["sb_rate_sel", "u_rate_mux.u_sync_0.data_out*", "u_rate_mux.hold_0*", "u_rate_mux.u_sync_1.data_out*", "u_rate_mux.hold_1*"]
to = ["u_rate_mux.u_sync_0.stage_1*", "u_rate_mux.u_sync_1.stage_1*"]
gated_by = ["sb_rate_sel"]
reason = "rate select and each side's shut report, taken by the other side's enable synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_mux.u_sync_0.data_out*", "u_test_mux.hold_0*", "u_test_mux.u_sync_1.data_out*", "u_test_mux.hold_1*"]
to = ["u_test_mux.u_sync_0.stage_1*", "u_test_mux.u_sync_1.stage_1*"]
gated_by = ["test_mode"]
reason = "each side's shut report of the test mux, taken by the other side's enable synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.u_sync_1.data_out*"]
to = ["u_rate_ack_sync.stage_1*"]
reason = "the rate now selected, taken into clk_core for sb_rate_ack and the rate-change restart"

# The chip feeds the top through bumps on its M9 straps, 43.2 um apart for each rail in both directions,
# VSS offset by half a pitch from VDD. The points lie on the straps' centre lines.
[power]
mode = "func_a"
workload = "test=workload"
sources.VDD = [
  ["M9", 5.8, 21.6], ["M9", 5.8, 64.8], ["M9", 5.8, 108.0], ["M9", 5.8, 151.2], ["M9", 5.8, 194.4], ["M9", 5.8, 237.6],
  ["M9", 49.0, 21.6], ["M9", 49.0, 64.8], ["M9", 49.0, 108.0], ["M9", 49.0, 151.2], ["M9", 49.0, 194.4], ["M9", 49.0, 237.6],
  ["M9", 92.2, 21.6], ["M9", 92.2, 64.8], ["M9", 92.2, 108.0], ["M9", 92.2, 151.2], ["M9", 92.2, 194.4], ["M9", 92.2, 237.6],
  ["M9", 135.4, 21.6], ["M9", 135.4, 64.8], ["M9", 135.4, 108.0], ["M9", 135.4, 151.2], ["M9", 135.4, 194.4], ["M9", 135.4, 237.6],
  ["M9", 178.6, 21.6], ["M9", 178.6, 64.8], ["M9", 178.6, 108.0], ["M9", 178.6, 151.2], ["M9", 178.6, 194.4], ["M9", 178.6, 237.6],
  ["M9", 221.8, 21.6], ["M9", 221.8, 64.8], ["M9", 221.8, 108.0], ["M9", 221.8, 151.2], ["M9", 221.8, 194.4], ["M9", 221.8, 237.6],
  ["M9", 265.0, 21.6], ["M9", 265.0, 64.8], ["M9", 265.0, 108.0], ["M9", 265.0, 151.2], ["M9", 265.0, 194.4], ["M9", 265.0, 237.6],
  ["M9", 308.2, 21.6], ["M9", 308.2, 64.8], ["M9", 308.2, 108.0], ["M9", 308.2, 151.2], ["M9", 308.2, 194.4], ["M9", 308.2, 237.6],
  ["M9", 351.4, 21.6], ["M9", 351.4, 64.8], ["M9", 351.4, 108.0], ["M9", 351.4, 151.2], ["M9", 351.4, 194.4], ["M9", 351.4, 237.6],
]
sources.VSS = [
  ["M9", 38.2, 43.2], ["M9", 38.2, 86.4], ["M9", 38.2, 129.6], ["M9", 38.2, 172.8], ["M9", 38.2, 216.0], ["M9", 81.4, 43.2],
  ["M9", 81.4, 86.4], ["M9", 81.4, 129.6], ["M9", 81.4, 172.8], ["M9", 81.4, 216.0], ["M9", 124.6, 43.2], ["M9", 124.6, 86.4],
  ["M9", 124.6, 129.6], ["M9", 124.6, 172.8], ["M9", 124.6, 216.0], ["M9", 167.8, 43.2], ["M9", 167.8, 86.4], ["M9", 167.8, 129.6],
  ["M9", 167.8, 172.8], ["M9", 167.8, 216.0], ["M9", 211.0, 43.2], ["M9", 211.0, 86.4], ["M9", 211.0, 129.6], ["M9", 211.0, 172.8],
  ["M9", 211.0, 216.0], ["M9", 254.2, 43.2], ["M9", 254.2, 86.4], ["M9", 254.2, 129.6], ["M9", 254.2, 172.8], ["M9", 254.2, 216.0],
  ["M9", 297.4, 43.2], ["M9", 297.4, 86.4], ["M9", 297.4, 129.6], ["M9", 297.4, 172.8], ["M9", 297.4, 216.0], ["M9", 340.6, 43.2],
  ["M9", 340.6, 86.4], ["M9", 340.6, 129.6], ["M9", 340.6, 172.8], ["M9", 340.6, 216.0],
]

# The committed pin order is the one that the floorplan placed.
[[rebuilt]]
committed = "constraints/suhail_tr/pin_order.txt"
built = "build/suhail_tr/pin_order.txt"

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
from = ["sb_rate_sel", "u_rate_control.select*", "u_rate_control.start*", "u_rate_mux.u_sync_0.data_out*", "u_rate_mux.hold_0*", "u_rate_mux.u_sync_1.data_out*", "u_rate_mux.hold_1*"]
to = ["u_rate_mux.u_sync_0.stage_1*", "u_rate_mux.u_sync_1.stage_1*"]
gated_by = ["sb_rate_sel", "u_rate_control.select*", "u_rate_control.start*"]
reason = "rate select, from the clk_core select register or from sb_rate_sel while the core is in reset, and each side's shut report, taken by the other side's enable synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["sb_rate_sel"]
to = ["u_rate_control.u_select_sync.stage_1*"]
reason = "the rate request, taken into clk_core for the switch handshake"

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
# VSS half a pitch off VDD both ways. Each bump lands on the three straps of its rail's group over
# 12 um, given as five points on each strap's centre line.
[power]
mode = "func_a"
workload = "test=workload"
sources.VDD = [
  ["M9", 2.2, 4.8], ["M9", 2.2, 7.8], ["M9", 2.2, 10.8], ["M9", 2.2, 13.8], ["M9", 2.2, 16.8], ["M9", 5.0, 4.8], ["M9", 5.0, 7.8], ["M9", 5.0, 10.8], ["M9", 5.0, 13.8], ["M9", 5.0, 16.8], ["M9", 7.8, 4.8], ["M9", 7.8, 7.8], ["M9", 7.8, 10.8], ["M9", 7.8, 13.8], ["M9", 7.8, 16.8],
  ["M9", 2.2, 48.0], ["M9", 2.2, 51.0], ["M9", 2.2, 54.0], ["M9", 2.2, 57.0], ["M9", 2.2, 60.0], ["M9", 5.0, 48.0], ["M9", 5.0, 51.0], ["M9", 5.0, 54.0], ["M9", 5.0, 57.0], ["M9", 5.0, 60.0], ["M9", 7.8, 48.0], ["M9", 7.8, 51.0], ["M9", 7.8, 54.0], ["M9", 7.8, 57.0], ["M9", 7.8, 60.0],
  ["M9", 2.2, 91.2], ["M9", 2.2, 94.2], ["M9", 2.2, 97.2], ["M9", 2.2, 100.2], ["M9", 2.2, 103.2], ["M9", 5.0, 91.2], ["M9", 5.0, 94.2], ["M9", 5.0, 97.2], ["M9", 5.0, 100.2], ["M9", 5.0, 103.2], ["M9", 7.8, 91.2], ["M9", 7.8, 94.2], ["M9", 7.8, 97.2], ["M9", 7.8, 100.2], ["M9", 7.8, 103.2],
  ["M9", 2.2, 134.4], ["M9", 2.2, 137.4], ["M9", 2.2, 140.4], ["M9", 2.2, 143.4], ["M9", 2.2, 146.4], ["M9", 5.0, 134.4], ["M9", 5.0, 137.4], ["M9", 5.0, 140.4], ["M9", 5.0, 143.4], ["M9", 5.0, 146.4], ["M9", 7.8, 134.4], ["M9", 7.8, 137.4], ["M9", 7.8, 140.4], ["M9", 7.8, 143.4], ["M9", 7.8, 146.4],
  ["M9", 2.2, 177.6], ["M9", 2.2, 180.6], ["M9", 2.2, 183.6], ["M9", 2.2, 186.6], ["M9", 2.2, 189.6], ["M9", 5.0, 177.6], ["M9", 5.0, 180.6], ["M9", 5.0, 183.6], ["M9", 5.0, 186.6], ["M9", 5.0, 189.6], ["M9", 7.8, 177.6], ["M9", 7.8, 180.6], ["M9", 7.8, 183.6], ["M9", 7.8, 186.6], ["M9", 7.8, 189.6],
  ["M9", 2.2, 220.8], ["M9", 2.2, 223.8], ["M9", 2.2, 226.8], ["M9", 2.2, 229.8], ["M9", 2.2, 232.8], ["M9", 5.0, 220.8], ["M9", 5.0, 223.8], ["M9", 5.0, 226.8], ["M9", 5.0, 229.8], ["M9", 5.0, 232.8], ["M9", 7.8, 220.8], ["M9", 7.8, 223.8], ["M9", 7.8, 226.8], ["M9", 7.8, 229.8], ["M9", 7.8, 232.8],
  ["M9", 45.4, 4.8], ["M9", 45.4, 7.8], ["M9", 45.4, 10.8], ["M9", 45.4, 13.8], ["M9", 45.4, 16.8], ["M9", 48.2, 4.8], ["M9", 48.2, 7.8], ["M9", 48.2, 10.8], ["M9", 48.2, 13.8], ["M9", 48.2, 16.8], ["M9", 51.0, 4.8], ["M9", 51.0, 7.8], ["M9", 51.0, 10.8], ["M9", 51.0, 13.8], ["M9", 51.0, 16.8],
  ["M9", 45.4, 48.0], ["M9", 45.4, 51.0], ["M9", 45.4, 54.0], ["M9", 45.4, 57.0], ["M9", 45.4, 60.0], ["M9", 48.2, 48.0], ["M9", 48.2, 51.0], ["M9", 48.2, 54.0], ["M9", 48.2, 57.0], ["M9", 48.2, 60.0], ["M9", 51.0, 48.0], ["M9", 51.0, 51.0], ["M9", 51.0, 54.0], ["M9", 51.0, 57.0], ["M9", 51.0, 60.0],
  ["M9", 45.4, 91.2], ["M9", 45.4, 94.2], ["M9", 45.4, 97.2], ["M9", 45.4, 100.2], ["M9", 45.4, 103.2], ["M9", 48.2, 91.2], ["M9", 48.2, 94.2], ["M9", 48.2, 97.2], ["M9", 48.2, 100.2], ["M9", 48.2, 103.2], ["M9", 51.0, 91.2], ["M9", 51.0, 94.2], ["M9", 51.0, 97.2], ["M9", 51.0, 100.2], ["M9", 51.0, 103.2],
  ["M9", 45.4, 134.4], ["M9", 45.4, 137.4], ["M9", 45.4, 140.4], ["M9", 45.4, 143.4], ["M9", 45.4, 146.4], ["M9", 48.2, 134.4], ["M9", 48.2, 137.4], ["M9", 48.2, 140.4], ["M9", 48.2, 143.4], ["M9", 48.2, 146.4], ["M9", 51.0, 134.4], ["M9", 51.0, 137.4], ["M9", 51.0, 140.4], ["M9", 51.0, 143.4], ["M9", 51.0, 146.4],
  ["M9", 45.4, 177.6], ["M9", 45.4, 180.6], ["M9", 45.4, 183.6], ["M9", 45.4, 186.6], ["M9", 45.4, 189.6], ["M9", 48.2, 177.6], ["M9", 48.2, 180.6], ["M9", 48.2, 183.6], ["M9", 48.2, 186.6], ["M9", 48.2, 189.6], ["M9", 51.0, 177.6], ["M9", 51.0, 180.6], ["M9", 51.0, 183.6], ["M9", 51.0, 186.6], ["M9", 51.0, 189.6],
  ["M9", 45.4, 220.8], ["M9", 45.4, 223.8], ["M9", 45.4, 226.8], ["M9", 45.4, 229.8], ["M9", 45.4, 232.8], ["M9", 48.2, 220.8], ["M9", 48.2, 223.8], ["M9", 48.2, 226.8], ["M9", 48.2, 229.8], ["M9", 48.2, 232.8], ["M9", 51.0, 220.8], ["M9", 51.0, 223.8], ["M9", 51.0, 226.8], ["M9", 51.0, 229.8], ["M9", 51.0, 232.8],
  ["M9", 88.6, 4.8], ["M9", 88.6, 7.8], ["M9", 88.6, 10.8], ["M9", 88.6, 13.8], ["M9", 88.6, 16.8], ["M9", 91.4, 4.8], ["M9", 91.4, 7.8], ["M9", 91.4, 10.8], ["M9", 91.4, 13.8], ["M9", 91.4, 16.8], ["M9", 94.2, 4.8], ["M9", 94.2, 7.8], ["M9", 94.2, 10.8], ["M9", 94.2, 13.8], ["M9", 94.2, 16.8],
  ["M9", 88.6, 48.0], ["M9", 88.6, 51.0], ["M9", 88.6, 54.0], ["M9", 88.6, 57.0], ["M9", 88.6, 60.0], ["M9", 91.4, 48.0], ["M9", 91.4, 51.0], ["M9", 91.4, 54.0], ["M9", 91.4, 57.0], ["M9", 91.4, 60.0], ["M9", 94.2, 48.0], ["M9", 94.2, 51.0], ["M9", 94.2, 54.0], ["M9", 94.2, 57.0], ["M9", 94.2, 60.0],
  ["M9", 88.6, 91.2], ["M9", 88.6, 94.2], ["M9", 88.6, 97.2], ["M9", 88.6, 100.2], ["M9", 88.6, 103.2], ["M9", 91.4, 91.2], ["M9", 91.4, 94.2], ["M9", 91.4, 97.2], ["M9", 91.4, 100.2], ["M9", 91.4, 103.2], ["M9", 94.2, 91.2], ["M9", 94.2, 94.2], ["M9", 94.2, 97.2], ["M9", 94.2, 100.2], ["M9", 94.2, 103.2],
  ["M9", 88.6, 134.4], ["M9", 88.6, 137.4], ["M9", 88.6, 140.4], ["M9", 88.6, 143.4], ["M9", 88.6, 146.4], ["M9", 91.4, 134.4], ["M9", 91.4, 137.4], ["M9", 91.4, 140.4], ["M9", 91.4, 143.4], ["M9", 91.4, 146.4], ["M9", 94.2, 134.4], ["M9", 94.2, 137.4], ["M9", 94.2, 140.4], ["M9", 94.2, 143.4], ["M9", 94.2, 146.4],
  ["M9", 88.6, 177.6], ["M9", 88.6, 180.6], ["M9", 88.6, 183.6], ["M9", 88.6, 186.6], ["M9", 88.6, 189.6], ["M9", 91.4, 177.6], ["M9", 91.4, 180.6], ["M9", 91.4, 183.6], ["M9", 91.4, 186.6], ["M9", 91.4, 189.6], ["M9", 94.2, 177.6], ["M9", 94.2, 180.6], ["M9", 94.2, 183.6], ["M9", 94.2, 186.6], ["M9", 94.2, 189.6],
  ["M9", 88.6, 220.8], ["M9", 88.6, 223.8], ["M9", 88.6, 226.8], ["M9", 88.6, 229.8], ["M9", 88.6, 232.8], ["M9", 91.4, 220.8], ["M9", 91.4, 223.8], ["M9", 91.4, 226.8], ["M9", 91.4, 229.8], ["M9", 91.4, 232.8], ["M9", 94.2, 220.8], ["M9", 94.2, 223.8], ["M9", 94.2, 226.8], ["M9", 94.2, 229.8], ["M9", 94.2, 232.8],
  ["M9", 131.8, 4.8], ["M9", 131.8, 7.8], ["M9", 131.8, 10.8], ["M9", 131.8, 13.8], ["M9", 131.8, 16.8], ["M9", 134.6, 4.8], ["M9", 134.6, 7.8], ["M9", 134.6, 10.8], ["M9", 134.6, 13.8], ["M9", 134.6, 16.8], ["M9", 137.4, 4.8], ["M9", 137.4, 7.8], ["M9", 137.4, 10.8], ["M9", 137.4, 13.8], ["M9", 137.4, 16.8],
  ["M9", 131.8, 48.0], ["M9", 131.8, 51.0], ["M9", 131.8, 54.0], ["M9", 131.8, 57.0], ["M9", 131.8, 60.0], ["M9", 134.6, 48.0], ["M9", 134.6, 51.0], ["M9", 134.6, 54.0], ["M9", 134.6, 57.0], ["M9", 134.6, 60.0], ["M9", 137.4, 48.0], ["M9", 137.4, 51.0], ["M9", 137.4, 54.0], ["M9", 137.4, 57.0], ["M9", 137.4, 60.0],
  ["M9", 131.8, 91.2], ["M9", 131.8, 94.2], ["M9", 131.8, 97.2], ["M9", 131.8, 100.2], ["M9", 131.8, 103.2], ["M9", 134.6, 91.2], ["M9", 134.6, 94.2], ["M9", 134.6, 97.2], ["M9", 134.6, 100.2], ["M9", 134.6, 103.2], ["M9", 137.4, 91.2], ["M9", 137.4, 94.2], ["M9", 137.4, 97.2], ["M9", 137.4, 100.2], ["M9", 137.4, 103.2],
  ["M9", 131.8, 134.4], ["M9", 131.8, 137.4], ["M9", 131.8, 140.4], ["M9", 131.8, 143.4], ["M9", 131.8, 146.4], ["M9", 134.6, 134.4], ["M9", 134.6, 137.4], ["M9", 134.6, 140.4], ["M9", 134.6, 143.4], ["M9", 134.6, 146.4], ["M9", 137.4, 134.4], ["M9", 137.4, 137.4], ["M9", 137.4, 140.4], ["M9", 137.4, 143.4], ["M9", 137.4, 146.4],
  ["M9", 131.8, 177.6], ["M9", 131.8, 180.6], ["M9", 131.8, 183.6], ["M9", 131.8, 186.6], ["M9", 131.8, 189.6], ["M9", 134.6, 177.6], ["M9", 134.6, 180.6], ["M9", 134.6, 183.6], ["M9", 134.6, 186.6], ["M9", 134.6, 189.6], ["M9", 137.4, 177.6], ["M9", 137.4, 180.6], ["M9", 137.4, 183.6], ["M9", 137.4, 186.6], ["M9", 137.4, 189.6],
  ["M9", 131.8, 220.8], ["M9", 131.8, 223.8], ["M9", 131.8, 226.8], ["M9", 131.8, 229.8], ["M9", 131.8, 232.8], ["M9", 134.6, 220.8], ["M9", 134.6, 223.8], ["M9", 134.6, 226.8], ["M9", 134.6, 229.8], ["M9", 134.6, 232.8], ["M9", 137.4, 220.8], ["M9", 137.4, 223.8], ["M9", 137.4, 226.8], ["M9", 137.4, 229.8], ["M9", 137.4, 232.8],
  ["M9", 175.0, 4.8], ["M9", 175.0, 7.8], ["M9", 175.0, 10.8], ["M9", 175.0, 13.8], ["M9", 175.0, 16.8], ["M9", 177.8, 4.8], ["M9", 177.8, 7.8], ["M9", 177.8, 10.8], ["M9", 177.8, 13.8], ["M9", 177.8, 16.8], ["M9", 180.6, 4.8], ["M9", 180.6, 7.8], ["M9", 180.6, 10.8], ["M9", 180.6, 13.8], ["M9", 180.6, 16.8],
  ["M9", 175.0, 48.0], ["M9", 175.0, 51.0], ["M9", 175.0, 54.0], ["M9", 175.0, 57.0], ["M9", 175.0, 60.0], ["M9", 177.8, 48.0], ["M9", 177.8, 51.0], ["M9", 177.8, 54.0], ["M9", 177.8, 57.0], ["M9", 177.8, 60.0], ["M9", 180.6, 48.0], ["M9", 180.6, 51.0], ["M9", 180.6, 54.0], ["M9", 180.6, 57.0], ["M9", 180.6, 60.0],
  ["M9", 175.0, 91.2], ["M9", 175.0, 94.2], ["M9", 175.0, 97.2], ["M9", 175.0, 100.2], ["M9", 175.0, 103.2], ["M9", 177.8, 91.2], ["M9", 177.8, 94.2], ["M9", 177.8, 97.2], ["M9", 177.8, 100.2], ["M9", 177.8, 103.2], ["M9", 180.6, 91.2], ["M9", 180.6, 94.2], ["M9", 180.6, 97.2], ["M9", 180.6, 100.2], ["M9", 180.6, 103.2],
  ["M9", 175.0, 134.4], ["M9", 175.0, 137.4], ["M9", 175.0, 140.4], ["M9", 175.0, 143.4], ["M9", 175.0, 146.4], ["M9", 177.8, 134.4], ["M9", 177.8, 137.4], ["M9", 177.8, 140.4], ["M9", 177.8, 143.4], ["M9", 177.8, 146.4], ["M9", 180.6, 134.4], ["M9", 180.6, 137.4], ["M9", 180.6, 140.4], ["M9", 180.6, 143.4], ["M9", 180.6, 146.4],
  ["M9", 175.0, 177.6], ["M9", 175.0, 180.6], ["M9", 175.0, 183.6], ["M9", 175.0, 186.6], ["M9", 175.0, 189.6], ["M9", 177.8, 177.6], ["M9", 177.8, 180.6], ["M9", 177.8, 183.6], ["M9", 177.8, 186.6], ["M9", 177.8, 189.6], ["M9", 180.6, 177.6], ["M9", 180.6, 180.6], ["M9", 180.6, 183.6], ["M9", 180.6, 186.6], ["M9", 180.6, 189.6],
  ["M9", 175.0, 220.8], ["M9", 175.0, 223.8], ["M9", 175.0, 226.8], ["M9", 175.0, 229.8], ["M9", 175.0, 232.8], ["M9", 177.8, 220.8], ["M9", 177.8, 223.8], ["M9", 177.8, 226.8], ["M9", 177.8, 229.8], ["M9", 177.8, 232.8], ["M9", 180.6, 220.8], ["M9", 180.6, 223.8], ["M9", 180.6, 226.8], ["M9", 180.6, 229.8], ["M9", 180.6, 232.8],
  ["M9", 218.2, 4.8], ["M9", 218.2, 7.8], ["M9", 218.2, 10.8], ["M9", 218.2, 13.8], ["M9", 218.2, 16.8], ["M9", 221.0, 4.8], ["M9", 221.0, 7.8], ["M9", 221.0, 10.8], ["M9", 221.0, 13.8], ["M9", 221.0, 16.8], ["M9", 223.8, 4.8], ["M9", 223.8, 7.8], ["M9", 223.8, 10.8], ["M9", 223.8, 13.8], ["M9", 223.8, 16.8],
  ["M9", 218.2, 48.0], ["M9", 218.2, 51.0], ["M9", 218.2, 54.0], ["M9", 218.2, 57.0], ["M9", 218.2, 60.0], ["M9", 221.0, 48.0], ["M9", 221.0, 51.0], ["M9", 221.0, 54.0], ["M9", 221.0, 57.0], ["M9", 221.0, 60.0], ["M9", 223.8, 48.0], ["M9", 223.8, 51.0], ["M9", 223.8, 54.0], ["M9", 223.8, 57.0], ["M9", 223.8, 60.0],
  ["M9", 218.2, 91.2], ["M9", 218.2, 94.2], ["M9", 218.2, 97.2], ["M9", 218.2, 100.2], ["M9", 218.2, 103.2], ["M9", 221.0, 91.2], ["M9", 221.0, 94.2], ["M9", 221.0, 97.2], ["M9", 221.0, 100.2], ["M9", 221.0, 103.2], ["M9", 223.8, 91.2], ["M9", 223.8, 94.2], ["M9", 223.8, 97.2], ["M9", 223.8, 100.2], ["M9", 223.8, 103.2],
  ["M9", 218.2, 134.4], ["M9", 218.2, 137.4], ["M9", 218.2, 140.4], ["M9", 218.2, 143.4], ["M9", 218.2, 146.4], ["M9", 221.0, 134.4], ["M9", 221.0, 137.4], ["M9", 221.0, 140.4], ["M9", 221.0, 143.4], ["M9", 221.0, 146.4], ["M9", 223.8, 134.4], ["M9", 223.8, 137.4], ["M9", 223.8, 140.4], ["M9", 223.8, 143.4], ["M9", 223.8, 146.4],
  ["M9", 218.2, 177.6], ["M9", 218.2, 180.6], ["M9", 218.2, 183.6], ["M9", 218.2, 186.6], ["M9", 218.2, 189.6], ["M9", 221.0, 177.6], ["M9", 221.0, 180.6], ["M9", 221.0, 183.6], ["M9", 221.0, 186.6], ["M9", 221.0, 189.6], ["M9", 223.8, 177.6], ["M9", 223.8, 180.6], ["M9", 223.8, 183.6], ["M9", 223.8, 186.6], ["M9", 223.8, 189.6],
  ["M9", 218.2, 220.8], ["M9", 218.2, 223.8], ["M9", 218.2, 226.8], ["M9", 218.2, 229.8], ["M9", 218.2, 232.8], ["M9", 221.0, 220.8], ["M9", 221.0, 223.8], ["M9", 221.0, 226.8], ["M9", 221.0, 229.8], ["M9", 221.0, 232.8], ["M9", 223.8, 220.8], ["M9", 223.8, 223.8], ["M9", 223.8, 226.8], ["M9", 223.8, 229.8], ["M9", 223.8, 232.8],
  ["M9", 261.4, 4.8], ["M9", 261.4, 7.8], ["M9", 261.4, 10.8], ["M9", 261.4, 13.8], ["M9", 261.4, 16.8], ["M9", 264.2, 4.8], ["M9", 264.2, 7.8], ["M9", 264.2, 10.8], ["M9", 264.2, 13.8], ["M9", 264.2, 16.8], ["M9", 267.0, 4.8], ["M9", 267.0, 7.8], ["M9", 267.0, 10.8], ["M9", 267.0, 13.8], ["M9", 267.0, 16.8],
  ["M9", 261.4, 48.0], ["M9", 261.4, 51.0], ["M9", 261.4, 54.0], ["M9", 261.4, 57.0], ["M9", 261.4, 60.0], ["M9", 264.2, 48.0], ["M9", 264.2, 51.0], ["M9", 264.2, 54.0], ["M9", 264.2, 57.0], ["M9", 264.2, 60.0], ["M9", 267.0, 48.0], ["M9", 267.0, 51.0], ["M9", 267.0, 54.0], ["M9", 267.0, 57.0], ["M9", 267.0, 60.0],
  ["M9", 261.4, 91.2], ["M9", 261.4, 94.2], ["M9", 261.4, 97.2], ["M9", 261.4, 100.2], ["M9", 261.4, 103.2], ["M9", 264.2, 91.2], ["M9", 264.2, 94.2], ["M9", 264.2, 97.2], ["M9", 264.2, 100.2], ["M9", 264.2, 103.2], ["M9", 267.0, 91.2], ["M9", 267.0, 94.2], ["M9", 267.0, 97.2], ["M9", 267.0, 100.2], ["M9", 267.0, 103.2],
  ["M9", 261.4, 134.4], ["M9", 261.4, 137.4], ["M9", 261.4, 140.4], ["M9", 261.4, 143.4], ["M9", 261.4, 146.4], ["M9", 264.2, 134.4], ["M9", 264.2, 137.4], ["M9", 264.2, 140.4], ["M9", 264.2, 143.4], ["M9", 264.2, 146.4], ["M9", 267.0, 134.4], ["M9", 267.0, 137.4], ["M9", 267.0, 140.4], ["M9", 267.0, 143.4], ["M9", 267.0, 146.4],
  ["M9", 261.4, 177.6], ["M9", 261.4, 180.6], ["M9", 261.4, 183.6], ["M9", 261.4, 186.6], ["M9", 261.4, 189.6], ["M9", 264.2, 177.6], ["M9", 264.2, 180.6], ["M9", 264.2, 183.6], ["M9", 264.2, 186.6], ["M9", 264.2, 189.6], ["M9", 267.0, 177.6], ["M9", 267.0, 180.6], ["M9", 267.0, 183.6], ["M9", 267.0, 186.6], ["M9", 267.0, 189.6],
  ["M9", 261.4, 220.8], ["M9", 261.4, 223.8], ["M9", 261.4, 226.8], ["M9", 261.4, 229.8], ["M9", 261.4, 232.8], ["M9", 264.2, 220.8], ["M9", 264.2, 223.8], ["M9", 264.2, 226.8], ["M9", 264.2, 229.8], ["M9", 264.2, 232.8], ["M9", 267.0, 220.8], ["M9", 267.0, 223.8], ["M9", 267.0, 226.8], ["M9", 267.0, 229.8], ["M9", 267.0, 232.8],
  ["M9", 304.6, 4.8], ["M9", 304.6, 7.8], ["M9", 304.6, 10.8], ["M9", 304.6, 13.8], ["M9", 304.6, 16.8], ["M9", 307.4, 4.8], ["M9", 307.4, 7.8], ["M9", 307.4, 10.8], ["M9", 307.4, 13.8], ["M9", 307.4, 16.8], ["M9", 310.2, 4.8], ["M9", 310.2, 7.8], ["M9", 310.2, 10.8], ["M9", 310.2, 13.8], ["M9", 310.2, 16.8],
  ["M9", 304.6, 48.0], ["M9", 304.6, 51.0], ["M9", 304.6, 54.0], ["M9", 304.6, 57.0], ["M9", 304.6, 60.0], ["M9", 307.4, 48.0], ["M9", 307.4, 51.0], ["M9", 307.4, 54.0], ["M9", 307.4, 57.0], ["M9", 307.4, 60.0], ["M9", 310.2, 48.0], ["M9", 310.2, 51.0], ["M9", 310.2, 54.0], ["M9", 310.2, 57.0], ["M9", 310.2, 60.0],
  ["M9", 304.6, 91.2], ["M9", 304.6, 94.2], ["M9", 304.6, 97.2], ["M9", 304.6, 100.2], ["M9", 304.6, 103.2], ["M9", 307.4, 91.2], ["M9", 307.4, 94.2], ["M9", 307.4, 97.2], ["M9", 307.4, 100.2], ["M9", 307.4, 103.2], ["M9", 310.2, 91.2], ["M9", 310.2, 94.2], ["M9", 310.2, 97.2], ["M9", 310.2, 100.2], ["M9", 310.2, 103.2],
  ["M9", 304.6, 134.4], ["M9", 304.6, 137.4], ["M9", 304.6, 140.4], ["M9", 304.6, 143.4], ["M9", 304.6, 146.4], ["M9", 307.4, 134.4], ["M9", 307.4, 137.4], ["M9", 307.4, 140.4], ["M9", 307.4, 143.4], ["M9", 307.4, 146.4], ["M9", 310.2, 134.4], ["M9", 310.2, 137.4], ["M9", 310.2, 140.4], ["M9", 310.2, 143.4], ["M9", 310.2, 146.4],
  ["M9", 304.6, 177.6], ["M9", 304.6, 180.6], ["M9", 304.6, 183.6], ["M9", 304.6, 186.6], ["M9", 304.6, 189.6], ["M9", 307.4, 177.6], ["M9", 307.4, 180.6], ["M9", 307.4, 183.6], ["M9", 307.4, 186.6], ["M9", 307.4, 189.6], ["M9", 310.2, 177.6], ["M9", 310.2, 180.6], ["M9", 310.2, 183.6], ["M9", 310.2, 186.6], ["M9", 310.2, 189.6],
  ["M9", 304.6, 220.8], ["M9", 304.6, 223.8], ["M9", 304.6, 226.8], ["M9", 304.6, 229.8], ["M9", 304.6, 232.8], ["M9", 307.4, 220.8], ["M9", 307.4, 223.8], ["M9", 307.4, 226.8], ["M9", 307.4, 229.8], ["M9", 307.4, 232.8], ["M9", 310.2, 220.8], ["M9", 310.2, 223.8], ["M9", 310.2, 226.8], ["M9", 310.2, 229.8], ["M9", 310.2, 232.8],
  ["M9", 347.8, 4.8], ["M9", 347.8, 7.8], ["M9", 347.8, 10.8], ["M9", 347.8, 13.8], ["M9", 347.8, 16.8], ["M9", 350.6, 4.8], ["M9", 350.6, 7.8], ["M9", 350.6, 10.8], ["M9", 350.6, 13.8], ["M9", 350.6, 16.8], ["M9", 353.4, 4.8], ["M9", 353.4, 7.8], ["M9", 353.4, 10.8], ["M9", 353.4, 13.8], ["M9", 353.4, 16.8],
  ["M9", 347.8, 48.0], ["M9", 347.8, 51.0], ["M9", 347.8, 54.0], ["M9", 347.8, 57.0], ["M9", 347.8, 60.0], ["M9", 350.6, 48.0], ["M9", 350.6, 51.0], ["M9", 350.6, 54.0], ["M9", 350.6, 57.0], ["M9", 350.6, 60.0], ["M9", 353.4, 48.0], ["M9", 353.4, 51.0], ["M9", 353.4, 54.0], ["M9", 353.4, 57.0], ["M9", 353.4, 60.0],
  ["M9", 347.8, 91.2], ["M9", 347.8, 94.2], ["M9", 347.8, 97.2], ["M9", 347.8, 100.2], ["M9", 347.8, 103.2], ["M9", 350.6, 91.2], ["M9", 350.6, 94.2], ["M9", 350.6, 97.2], ["M9", 350.6, 100.2], ["M9", 350.6, 103.2], ["M9", 353.4, 91.2], ["M9", 353.4, 94.2], ["M9", 353.4, 97.2], ["M9", 353.4, 100.2], ["M9", 353.4, 103.2],
  ["M9", 347.8, 134.4], ["M9", 347.8, 137.4], ["M9", 347.8, 140.4], ["M9", 347.8, 143.4], ["M9", 347.8, 146.4], ["M9", 350.6, 134.4], ["M9", 350.6, 137.4], ["M9", 350.6, 140.4], ["M9", 350.6, 143.4], ["M9", 350.6, 146.4], ["M9", 353.4, 134.4], ["M9", 353.4, 137.4], ["M9", 353.4, 140.4], ["M9", 353.4, 143.4], ["M9", 353.4, 146.4],
  ["M9", 347.8, 177.6], ["M9", 347.8, 180.6], ["M9", 347.8, 183.6], ["M9", 347.8, 186.6], ["M9", 347.8, 189.6], ["M9", 350.6, 177.6], ["M9", 350.6, 180.6], ["M9", 350.6, 183.6], ["M9", 350.6, 186.6], ["M9", 350.6, 189.6], ["M9", 353.4, 177.6], ["M9", 353.4, 180.6], ["M9", 353.4, 183.6], ["M9", 353.4, 186.6], ["M9", 353.4, 189.6],
  ["M9", 347.8, 220.8], ["M9", 347.8, 223.8], ["M9", 347.8, 226.8], ["M9", 347.8, 229.8], ["M9", 347.8, 232.8], ["M9", 350.6, 220.8], ["M9", 350.6, 223.8], ["M9", 350.6, 226.8], ["M9", 350.6, 229.8], ["M9", 350.6, 232.8], ["M9", 353.4, 220.8], ["M9", 353.4, 223.8], ["M9", 353.4, 226.8], ["M9", 353.4, 229.8], ["M9", 353.4, 232.8],
]
sources.VSS = [
  ["M9", 34.6, 26.4], ["M9", 34.6, 29.4], ["M9", 34.6, 32.4], ["M9", 34.6, 35.4], ["M9", 34.6, 38.4], ["M9", 37.4, 26.4], ["M9", 37.4, 29.4], ["M9", 37.4, 32.4], ["M9", 37.4, 35.4], ["M9", 37.4, 38.4], ["M9", 40.2, 26.4], ["M9", 40.2, 29.4], ["M9", 40.2, 32.4], ["M9", 40.2, 35.4], ["M9", 40.2, 38.4],
  ["M9", 34.6, 69.6], ["M9", 34.6, 72.6], ["M9", 34.6, 75.6], ["M9", 34.6, 78.6], ["M9", 34.6, 81.6], ["M9", 37.4, 69.6], ["M9", 37.4, 72.6], ["M9", 37.4, 75.6], ["M9", 37.4, 78.6], ["M9", 37.4, 81.6], ["M9", 40.2, 69.6], ["M9", 40.2, 72.6], ["M9", 40.2, 75.6], ["M9", 40.2, 78.6], ["M9", 40.2, 81.6],
  ["M9", 34.6, 112.8], ["M9", 34.6, 115.8], ["M9", 34.6, 118.8], ["M9", 34.6, 121.8], ["M9", 34.6, 124.8], ["M9", 37.4, 112.8], ["M9", 37.4, 115.8], ["M9", 37.4, 118.8], ["M9", 37.4, 121.8], ["M9", 37.4, 124.8], ["M9", 40.2, 112.8], ["M9", 40.2, 115.8], ["M9", 40.2, 118.8], ["M9", 40.2, 121.8], ["M9", 40.2, 124.8],
  ["M9", 34.6, 156.0], ["M9", 34.6, 159.0], ["M9", 34.6, 162.0], ["M9", 34.6, 165.0], ["M9", 34.6, 168.0], ["M9", 37.4, 156.0], ["M9", 37.4, 159.0], ["M9", 37.4, 162.0], ["M9", 37.4, 165.0], ["M9", 37.4, 168.0], ["M9", 40.2, 156.0], ["M9", 40.2, 159.0], ["M9", 40.2, 162.0], ["M9", 40.2, 165.0], ["M9", 40.2, 168.0],
  ["M9", 34.6, 199.2], ["M9", 34.6, 202.2], ["M9", 34.6, 205.2], ["M9", 34.6, 208.2], ["M9", 34.6, 211.2], ["M9", 37.4, 199.2], ["M9", 37.4, 202.2], ["M9", 37.4, 205.2], ["M9", 37.4, 208.2], ["M9", 37.4, 211.2], ["M9", 40.2, 199.2], ["M9", 40.2, 202.2], ["M9", 40.2, 205.2], ["M9", 40.2, 208.2], ["M9", 40.2, 211.2],
  ["M9", 34.6, 242.4], ["M9", 34.6, 245.4], ["M9", 34.6, 248.4], ["M9", 34.6, 251.4], ["M9", 34.6, 254.4], ["M9", 37.4, 242.4], ["M9", 37.4, 245.4], ["M9", 37.4, 248.4], ["M9", 37.4, 251.4], ["M9", 37.4, 254.4], ["M9", 40.2, 242.4], ["M9", 40.2, 245.4], ["M9", 40.2, 248.4], ["M9", 40.2, 251.4], ["M9", 40.2, 254.4],
  ["M9", 77.8, 26.4], ["M9", 77.8, 29.4], ["M9", 77.8, 32.4], ["M9", 77.8, 35.4], ["M9", 77.8, 38.4], ["M9", 80.6, 26.4], ["M9", 80.6, 29.4], ["M9", 80.6, 32.4], ["M9", 80.6, 35.4], ["M9", 80.6, 38.4], ["M9", 83.4, 26.4], ["M9", 83.4, 29.4], ["M9", 83.4, 32.4], ["M9", 83.4, 35.4], ["M9", 83.4, 38.4],
  ["M9", 77.8, 69.6], ["M9", 77.8, 72.6], ["M9", 77.8, 75.6], ["M9", 77.8, 78.6], ["M9", 77.8, 81.6], ["M9", 80.6, 69.6], ["M9", 80.6, 72.6], ["M9", 80.6, 75.6], ["M9", 80.6, 78.6], ["M9", 80.6, 81.6], ["M9", 83.4, 69.6], ["M9", 83.4, 72.6], ["M9", 83.4, 75.6], ["M9", 83.4, 78.6], ["M9", 83.4, 81.6],
  ["M9", 77.8, 112.8], ["M9", 77.8, 115.8], ["M9", 77.8, 118.8], ["M9", 77.8, 121.8], ["M9", 77.8, 124.8], ["M9", 80.6, 112.8], ["M9", 80.6, 115.8], ["M9", 80.6, 118.8], ["M9", 80.6, 121.8], ["M9", 80.6, 124.8], ["M9", 83.4, 112.8], ["M9", 83.4, 115.8], ["M9", 83.4, 118.8], ["M9", 83.4, 121.8], ["M9", 83.4, 124.8],
  ["M9", 77.8, 156.0], ["M9", 77.8, 159.0], ["M9", 77.8, 162.0], ["M9", 77.8, 165.0], ["M9", 77.8, 168.0], ["M9", 80.6, 156.0], ["M9", 80.6, 159.0], ["M9", 80.6, 162.0], ["M9", 80.6, 165.0], ["M9", 80.6, 168.0], ["M9", 83.4, 156.0], ["M9", 83.4, 159.0], ["M9", 83.4, 162.0], ["M9", 83.4, 165.0], ["M9", 83.4, 168.0],
  ["M9", 77.8, 199.2], ["M9", 77.8, 202.2], ["M9", 77.8, 205.2], ["M9", 77.8, 208.2], ["M9", 77.8, 211.2], ["M9", 80.6, 199.2], ["M9", 80.6, 202.2], ["M9", 80.6, 205.2], ["M9", 80.6, 208.2], ["M9", 80.6, 211.2], ["M9", 83.4, 199.2], ["M9", 83.4, 202.2], ["M9", 83.4, 205.2], ["M9", 83.4, 208.2], ["M9", 83.4, 211.2],
  ["M9", 77.8, 242.4], ["M9", 77.8, 245.4], ["M9", 77.8, 248.4], ["M9", 77.8, 251.4], ["M9", 77.8, 254.4], ["M9", 80.6, 242.4], ["M9", 80.6, 245.4], ["M9", 80.6, 248.4], ["M9", 80.6, 251.4], ["M9", 80.6, 254.4], ["M9", 83.4, 242.4], ["M9", 83.4, 245.4], ["M9", 83.4, 248.4], ["M9", 83.4, 251.4], ["M9", 83.4, 254.4],
  ["M9", 121.0, 26.4], ["M9", 121.0, 29.4], ["M9", 121.0, 32.4], ["M9", 121.0, 35.4], ["M9", 121.0, 38.4], ["M9", 123.8, 26.4], ["M9", 123.8, 29.4], ["M9", 123.8, 32.4], ["M9", 123.8, 35.4], ["M9", 123.8, 38.4], ["M9", 126.6, 26.4], ["M9", 126.6, 29.4], ["M9", 126.6, 32.4], ["M9", 126.6, 35.4], ["M9", 126.6, 38.4],
  ["M9", 121.0, 69.6], ["M9", 121.0, 72.6], ["M9", 121.0, 75.6], ["M9", 121.0, 78.6], ["M9", 121.0, 81.6], ["M9", 123.8, 69.6], ["M9", 123.8, 72.6], ["M9", 123.8, 75.6], ["M9", 123.8, 78.6], ["M9", 123.8, 81.6], ["M9", 126.6, 69.6], ["M9", 126.6, 72.6], ["M9", 126.6, 75.6], ["M9", 126.6, 78.6], ["M9", 126.6, 81.6],
  ["M9", 121.0, 112.8], ["M9", 121.0, 115.8], ["M9", 121.0, 118.8], ["M9", 121.0, 121.8], ["M9", 121.0, 124.8], ["M9", 123.8, 112.8], ["M9", 123.8, 115.8], ["M9", 123.8, 118.8], ["M9", 123.8, 121.8], ["M9", 123.8, 124.8], ["M9", 126.6, 112.8], ["M9", 126.6, 115.8], ["M9", 126.6, 118.8], ["M9", 126.6, 121.8], ["M9", 126.6, 124.8],
  ["M9", 121.0, 156.0], ["M9", 121.0, 159.0], ["M9", 121.0, 162.0], ["M9", 121.0, 165.0], ["M9", 121.0, 168.0], ["M9", 123.8, 156.0], ["M9", 123.8, 159.0], ["M9", 123.8, 162.0], ["M9", 123.8, 165.0], ["M9", 123.8, 168.0], ["M9", 126.6, 156.0], ["M9", 126.6, 159.0], ["M9", 126.6, 162.0], ["M9", 126.6, 165.0], ["M9", 126.6, 168.0],
  ["M9", 121.0, 199.2], ["M9", 121.0, 202.2], ["M9", 121.0, 205.2], ["M9", 121.0, 208.2], ["M9", 121.0, 211.2], ["M9", 123.8, 199.2], ["M9", 123.8, 202.2], ["M9", 123.8, 205.2], ["M9", 123.8, 208.2], ["M9", 123.8, 211.2], ["M9", 126.6, 199.2], ["M9", 126.6, 202.2], ["M9", 126.6, 205.2], ["M9", 126.6, 208.2], ["M9", 126.6, 211.2],
  ["M9", 121.0, 242.4], ["M9", 121.0, 245.4], ["M9", 121.0, 248.4], ["M9", 121.0, 251.4], ["M9", 121.0, 254.4], ["M9", 123.8, 242.4], ["M9", 123.8, 245.4], ["M9", 123.8, 248.4], ["M9", 123.8, 251.4], ["M9", 123.8, 254.4], ["M9", 126.6, 242.4], ["M9", 126.6, 245.4], ["M9", 126.6, 248.4], ["M9", 126.6, 251.4], ["M9", 126.6, 254.4],
  ["M9", 164.2, 26.4], ["M9", 164.2, 29.4], ["M9", 164.2, 32.4], ["M9", 164.2, 35.4], ["M9", 164.2, 38.4], ["M9", 167.0, 26.4], ["M9", 167.0, 29.4], ["M9", 167.0, 32.4], ["M9", 167.0, 35.4], ["M9", 167.0, 38.4], ["M9", 169.8, 26.4], ["M9", 169.8, 29.4], ["M9", 169.8, 32.4], ["M9", 169.8, 35.4], ["M9", 169.8, 38.4],
  ["M9", 164.2, 69.6], ["M9", 164.2, 72.6], ["M9", 164.2, 75.6], ["M9", 164.2, 78.6], ["M9", 164.2, 81.6], ["M9", 167.0, 69.6], ["M9", 167.0, 72.6], ["M9", 167.0, 75.6], ["M9", 167.0, 78.6], ["M9", 167.0, 81.6], ["M9", 169.8, 69.6], ["M9", 169.8, 72.6], ["M9", 169.8, 75.6], ["M9", 169.8, 78.6], ["M9", 169.8, 81.6],
  ["M9", 164.2, 112.8], ["M9", 164.2, 115.8], ["M9", 164.2, 118.8], ["M9", 164.2, 121.8], ["M9", 164.2, 124.8], ["M9", 167.0, 112.8], ["M9", 167.0, 115.8], ["M9", 167.0, 118.8], ["M9", 167.0, 121.8], ["M9", 167.0, 124.8], ["M9", 169.8, 112.8], ["M9", 169.8, 115.8], ["M9", 169.8, 118.8], ["M9", 169.8, 121.8], ["M9", 169.8, 124.8],
  ["M9", 164.2, 156.0], ["M9", 164.2, 159.0], ["M9", 164.2, 162.0], ["M9", 164.2, 165.0], ["M9", 164.2, 168.0], ["M9", 167.0, 156.0], ["M9", 167.0, 159.0], ["M9", 167.0, 162.0], ["M9", 167.0, 165.0], ["M9", 167.0, 168.0], ["M9", 169.8, 156.0], ["M9", 169.8, 159.0], ["M9", 169.8, 162.0], ["M9", 169.8, 165.0], ["M9", 169.8, 168.0],
  ["M9", 164.2, 199.2], ["M9", 164.2, 202.2], ["M9", 164.2, 205.2], ["M9", 164.2, 208.2], ["M9", 164.2, 211.2], ["M9", 167.0, 199.2], ["M9", 167.0, 202.2], ["M9", 167.0, 205.2], ["M9", 167.0, 208.2], ["M9", 167.0, 211.2], ["M9", 169.8, 199.2], ["M9", 169.8, 202.2], ["M9", 169.8, 205.2], ["M9", 169.8, 208.2], ["M9", 169.8, 211.2],
  ["M9", 164.2, 242.4], ["M9", 164.2, 245.4], ["M9", 164.2, 248.4], ["M9", 164.2, 251.4], ["M9", 164.2, 254.4], ["M9", 167.0, 242.4], ["M9", 167.0, 245.4], ["M9", 167.0, 248.4], ["M9", 167.0, 251.4], ["M9", 167.0, 254.4], ["M9", 169.8, 242.4], ["M9", 169.8, 245.4], ["M9", 169.8, 248.4], ["M9", 169.8, 251.4], ["M9", 169.8, 254.4],
  ["M9", 207.4, 26.4], ["M9", 207.4, 29.4], ["M9", 207.4, 32.4], ["M9", 207.4, 35.4], ["M9", 207.4, 38.4], ["M9", 210.2, 26.4], ["M9", 210.2, 29.4], ["M9", 210.2, 32.4], ["M9", 210.2, 35.4], ["M9", 210.2, 38.4], ["M9", 213.0, 26.4], ["M9", 213.0, 29.4], ["M9", 213.0, 32.4], ["M9", 213.0, 35.4], ["M9", 213.0, 38.4],
  ["M9", 207.4, 69.6], ["M9", 207.4, 72.6], ["M9", 207.4, 75.6], ["M9", 207.4, 78.6], ["M9", 207.4, 81.6], ["M9", 210.2, 69.6], ["M9", 210.2, 72.6], ["M9", 210.2, 75.6], ["M9", 210.2, 78.6], ["M9", 210.2, 81.6], ["M9", 213.0, 69.6], ["M9", 213.0, 72.6], ["M9", 213.0, 75.6], ["M9", 213.0, 78.6], ["M9", 213.0, 81.6],
  ["M9", 207.4, 112.8], ["M9", 207.4, 115.8], ["M9", 207.4, 118.8], ["M9", 207.4, 121.8], ["M9", 207.4, 124.8], ["M9", 210.2, 112.8], ["M9", 210.2, 115.8], ["M9", 210.2, 118.8], ["M9", 210.2, 121.8], ["M9", 210.2, 124.8], ["M9", 213.0, 112.8], ["M9", 213.0, 115.8], ["M9", 213.0, 118.8], ["M9", 213.0, 121.8], ["M9", 213.0, 124.8],
  ["M9", 207.4, 156.0], ["M9", 207.4, 159.0], ["M9", 207.4, 162.0], ["M9", 207.4, 165.0], ["M9", 207.4, 168.0], ["M9", 210.2, 156.0], ["M9", 210.2, 159.0], ["M9", 210.2, 162.0], ["M9", 210.2, 165.0], ["M9", 210.2, 168.0], ["M9", 213.0, 156.0], ["M9", 213.0, 159.0], ["M9", 213.0, 162.0], ["M9", 213.0, 165.0], ["M9", 213.0, 168.0],
  ["M9", 207.4, 199.2], ["M9", 207.4, 202.2], ["M9", 207.4, 205.2], ["M9", 207.4, 208.2], ["M9", 207.4, 211.2], ["M9", 210.2, 199.2], ["M9", 210.2, 202.2], ["M9", 210.2, 205.2], ["M9", 210.2, 208.2], ["M9", 210.2, 211.2], ["M9", 213.0, 199.2], ["M9", 213.0, 202.2], ["M9", 213.0, 205.2], ["M9", 213.0, 208.2], ["M9", 213.0, 211.2],
  ["M9", 207.4, 242.4], ["M9", 207.4, 245.4], ["M9", 207.4, 248.4], ["M9", 207.4, 251.4], ["M9", 207.4, 254.4], ["M9", 210.2, 242.4], ["M9", 210.2, 245.4], ["M9", 210.2, 248.4], ["M9", 210.2, 251.4], ["M9", 210.2, 254.4], ["M9", 213.0, 242.4], ["M9", 213.0, 245.4], ["M9", 213.0, 248.4], ["M9", 213.0, 251.4], ["M9", 213.0, 254.4],
  ["M9", 250.6, 26.4], ["M9", 250.6, 29.4], ["M9", 250.6, 32.4], ["M9", 250.6, 35.4], ["M9", 250.6, 38.4], ["M9", 253.4, 26.4], ["M9", 253.4, 29.4], ["M9", 253.4, 32.4], ["M9", 253.4, 35.4], ["M9", 253.4, 38.4], ["M9", 256.2, 26.4], ["M9", 256.2, 29.4], ["M9", 256.2, 32.4], ["M9", 256.2, 35.4], ["M9", 256.2, 38.4],
  ["M9", 250.6, 69.6], ["M9", 250.6, 72.6], ["M9", 250.6, 75.6], ["M9", 250.6, 78.6], ["M9", 250.6, 81.6], ["M9", 253.4, 69.6], ["M9", 253.4, 72.6], ["M9", 253.4, 75.6], ["M9", 253.4, 78.6], ["M9", 253.4, 81.6], ["M9", 256.2, 69.6], ["M9", 256.2, 72.6], ["M9", 256.2, 75.6], ["M9", 256.2, 78.6], ["M9", 256.2, 81.6],
  ["M9", 250.6, 112.8], ["M9", 250.6, 115.8], ["M9", 250.6, 118.8], ["M9", 250.6, 121.8], ["M9", 250.6, 124.8], ["M9", 253.4, 112.8], ["M9", 253.4, 115.8], ["M9", 253.4, 118.8], ["M9", 253.4, 121.8], ["M9", 253.4, 124.8], ["M9", 256.2, 112.8], ["M9", 256.2, 115.8], ["M9", 256.2, 118.8], ["M9", 256.2, 121.8], ["M9", 256.2, 124.8],
  ["M9", 250.6, 156.0], ["M9", 250.6, 159.0], ["M9", 250.6, 162.0], ["M9", 250.6, 165.0], ["M9", 250.6, 168.0], ["M9", 253.4, 156.0], ["M9", 253.4, 159.0], ["M9", 253.4, 162.0], ["M9", 253.4, 165.0], ["M9", 253.4, 168.0], ["M9", 256.2, 156.0], ["M9", 256.2, 159.0], ["M9", 256.2, 162.0], ["M9", 256.2, 165.0], ["M9", 256.2, 168.0],
  ["M9", 250.6, 199.2], ["M9", 250.6, 202.2], ["M9", 250.6, 205.2], ["M9", 250.6, 208.2], ["M9", 250.6, 211.2], ["M9", 253.4, 199.2], ["M9", 253.4, 202.2], ["M9", 253.4, 205.2], ["M9", 253.4, 208.2], ["M9", 253.4, 211.2], ["M9", 256.2, 199.2], ["M9", 256.2, 202.2], ["M9", 256.2, 205.2], ["M9", 256.2, 208.2], ["M9", 256.2, 211.2],
  ["M9", 250.6, 242.4], ["M9", 250.6, 245.4], ["M9", 250.6, 248.4], ["M9", 250.6, 251.4], ["M9", 250.6, 254.4], ["M9", 253.4, 242.4], ["M9", 253.4, 245.4], ["M9", 253.4, 248.4], ["M9", 253.4, 251.4], ["M9", 253.4, 254.4], ["M9", 256.2, 242.4], ["M9", 256.2, 245.4], ["M9", 256.2, 248.4], ["M9", 256.2, 251.4], ["M9", 256.2, 254.4],
  ["M9", 293.8, 26.4], ["M9", 293.8, 29.4], ["M9", 293.8, 32.4], ["M9", 293.8, 35.4], ["M9", 293.8, 38.4], ["M9", 296.6, 26.4], ["M9", 296.6, 29.4], ["M9", 296.6, 32.4], ["M9", 296.6, 35.4], ["M9", 296.6, 38.4], ["M9", 299.4, 26.4], ["M9", 299.4, 29.4], ["M9", 299.4, 32.4], ["M9", 299.4, 35.4], ["M9", 299.4, 38.4],
  ["M9", 293.8, 69.6], ["M9", 293.8, 72.6], ["M9", 293.8, 75.6], ["M9", 293.8, 78.6], ["M9", 293.8, 81.6], ["M9", 296.6, 69.6], ["M9", 296.6, 72.6], ["M9", 296.6, 75.6], ["M9", 296.6, 78.6], ["M9", 296.6, 81.6], ["M9", 299.4, 69.6], ["M9", 299.4, 72.6], ["M9", 299.4, 75.6], ["M9", 299.4, 78.6], ["M9", 299.4, 81.6],
  ["M9", 293.8, 112.8], ["M9", 293.8, 115.8], ["M9", 293.8, 118.8], ["M9", 293.8, 121.8], ["M9", 293.8, 124.8], ["M9", 296.6, 112.8], ["M9", 296.6, 115.8], ["M9", 296.6, 118.8], ["M9", 296.6, 121.8], ["M9", 296.6, 124.8], ["M9", 299.4, 112.8], ["M9", 299.4, 115.8], ["M9", 299.4, 118.8], ["M9", 299.4, 121.8], ["M9", 299.4, 124.8],
  ["M9", 293.8, 156.0], ["M9", 293.8, 159.0], ["M9", 293.8, 162.0], ["M9", 293.8, 165.0], ["M9", 293.8, 168.0], ["M9", 296.6, 156.0], ["M9", 296.6, 159.0], ["M9", 296.6, 162.0], ["M9", 296.6, 165.0], ["M9", 296.6, 168.0], ["M9", 299.4, 156.0], ["M9", 299.4, 159.0], ["M9", 299.4, 162.0], ["M9", 299.4, 165.0], ["M9", 299.4, 168.0],
  ["M9", 293.8, 199.2], ["M9", 293.8, 202.2], ["M9", 293.8, 205.2], ["M9", 293.8, 208.2], ["M9", 293.8, 211.2], ["M9", 296.6, 199.2], ["M9", 296.6, 202.2], ["M9", 296.6, 205.2], ["M9", 296.6, 208.2], ["M9", 296.6, 211.2], ["M9", 299.4, 199.2], ["M9", 299.4, 202.2], ["M9", 299.4, 205.2], ["M9", 299.4, 208.2], ["M9", 299.4, 211.2],
  ["M9", 293.8, 242.4], ["M9", 293.8, 245.4], ["M9", 293.8, 248.4], ["M9", 293.8, 251.4], ["M9", 293.8, 254.4], ["M9", 296.6, 242.4], ["M9", 296.6, 245.4], ["M9", 296.6, 248.4], ["M9", 296.6, 251.4], ["M9", 296.6, 254.4], ["M9", 299.4, 242.4], ["M9", 299.4, 245.4], ["M9", 299.4, 248.4], ["M9", 299.4, 251.4], ["M9", 299.4, 254.4],
  ["M9", 337.0, 26.4], ["M9", 337.0, 29.4], ["M9", 337.0, 32.4], ["M9", 337.0, 35.4], ["M9", 337.0, 38.4], ["M9", 339.8, 26.4], ["M9", 339.8, 29.4], ["M9", 339.8, 32.4], ["M9", 339.8, 35.4], ["M9", 339.8, 38.4], ["M9", 342.6, 26.4], ["M9", 342.6, 29.4], ["M9", 342.6, 32.4], ["M9", 342.6, 35.4], ["M9", 342.6, 38.4],
  ["M9", 337.0, 69.6], ["M9", 337.0, 72.6], ["M9", 337.0, 75.6], ["M9", 337.0, 78.6], ["M9", 337.0, 81.6], ["M9", 339.8, 69.6], ["M9", 339.8, 72.6], ["M9", 339.8, 75.6], ["M9", 339.8, 78.6], ["M9", 339.8, 81.6], ["M9", 342.6, 69.6], ["M9", 342.6, 72.6], ["M9", 342.6, 75.6], ["M9", 342.6, 78.6], ["M9", 342.6, 81.6],
  ["M9", 337.0, 112.8], ["M9", 337.0, 115.8], ["M9", 337.0, 118.8], ["M9", 337.0, 121.8], ["M9", 337.0, 124.8], ["M9", 339.8, 112.8], ["M9", 339.8, 115.8], ["M9", 339.8, 118.8], ["M9", 339.8, 121.8], ["M9", 339.8, 124.8], ["M9", 342.6, 112.8], ["M9", 342.6, 115.8], ["M9", 342.6, 118.8], ["M9", 342.6, 121.8], ["M9", 342.6, 124.8],
  ["M9", 337.0, 156.0], ["M9", 337.0, 159.0], ["M9", 337.0, 162.0], ["M9", 337.0, 165.0], ["M9", 337.0, 168.0], ["M9", 339.8, 156.0], ["M9", 339.8, 159.0], ["M9", 339.8, 162.0], ["M9", 339.8, 165.0], ["M9", 339.8, 168.0], ["M9", 342.6, 156.0], ["M9", 342.6, 159.0], ["M9", 342.6, 162.0], ["M9", 342.6, 165.0], ["M9", 342.6, 168.0],
  ["M9", 337.0, 199.2], ["M9", 337.0, 202.2], ["M9", 337.0, 205.2], ["M9", 337.0, 208.2], ["M9", 337.0, 211.2], ["M9", 339.8, 199.2], ["M9", 339.8, 202.2], ["M9", 339.8, 205.2], ["M9", 339.8, 208.2], ["M9", 339.8, 211.2], ["M9", 342.6, 199.2], ["M9", 342.6, 202.2], ["M9", 342.6, 205.2], ["M9", 342.6, 208.2], ["M9", 342.6, 211.2],
  ["M9", 337.0, 242.4], ["M9", 337.0, 245.4], ["M9", 337.0, 248.4], ["M9", 337.0, 251.4], ["M9", 337.0, 254.4], ["M9", 339.8, 242.4], ["M9", 339.8, 245.4], ["M9", 339.8, 248.4], ["M9", 339.8, 251.4], ["M9", 339.8, 254.4], ["M9", 342.6, 242.4], ["M9", 342.6, 245.4], ["M9", 342.6, 248.4], ["M9", 342.6, 251.4], ["M9", 342.6, 254.4],
]

# The committed pin order is the one that the floorplan placed.
[[rebuilt]]
committed = "constraints/suhail_tr/pin_order.txt"
built = "build/suhail_tr/pin_order.txt"

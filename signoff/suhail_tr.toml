# One layout, signed off at each speed grade of rate A: -D grade=g1125 for the faster one. The grade's
# file adds its design file and its clock entry; the lanes' reports are those of the same grade.
include = ["signoff/suhail_tr.limits.toml", "signoff/grades/suhail_tr-$grade.toml"]
name = "suhail_tr-$grade"

[vars]
grade = "g1062"
patience = 5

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
report = "build/signoff/tr_lane-$grade/report.json"

# The SRAM inside each lane: the project's model, and the kit's view without its placeholder internal power.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/tr_lane/fakeregfile_128x64.lib" }
model = ["rtl/model/fakeregfile_128x64.v"]

[[mode]]
name = "func_a"
sdc = ["constraints/suhail_tr/func_a.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "func_b"
sdc = ["constraints/suhail_tr/func_b.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/suhail_tr/shift.sdc"]
vars = { GRADE = "$grade" }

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
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func_a", "func_b"]
reason = "scan_in reaches only the scan flops' SI pins, which scan_en at 0 leaves unselected, so the functional modes take it off timing; it is timed in shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test session; the tester gives four scan_clk cycles after it changes"

# The structural check reads each side's shut report (enable OR hold) as a join of two foreign
# signals that can glitch, though only one of them changes at a time. The mux is checked instead by
# make check-rate-switch, which measures every clk_core phase through switches at random phases.
[[crossing]]
scheme = "other"
from = ["sb_rate_sel", "u_rate_control.select*", "u_rate_control.start*", "u_rate_mux.u_sync_0.data_out*", "u_rate_mux.hold_0*", "u_rate_mux.u_sync_1.data_out*", "u_rate_mux.hold_1*"]
to = ["u_rate_mux.u_sync_0.stage_1*", "u_rate_mux.u_sync_1.stage_1*"]
reason = "rate select, from the clk_core select register or from sb_rate_sel while the core is in reset, and each side's shut report, taken by the other side's enable synchronizer. sb_rate_sel must not change from the release of rst_n until s_axis_tready has risen (interface, Resets), so the select moves only at the end of a drain, which is the case that the rate-switch check exercises"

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

# The chip feeds the top through bumps on its M9 straps, 43.2 um apart for each rail in both directions.
# VSS lies half a pitch north of VDD and 32.4 um east, on the nearest pair of VSS straps. Each bump
# lands on the pair of straps of its rail over 12 um, given as five points on each strap's centre line.
[power]
mode = "func_a"
sources.VDD = [
  ["M9", 2.0, 4.8], ["M9", 2.0, 7.8], ["M9", 2.0, 10.8], ["M9", 2.0, 13.8], ["M9", 2.0, 16.8], ["M9", 8.0, 4.8], ["M9", 8.0, 7.8], ["M9", 8.0, 10.8], ["M9", 8.0, 13.8], ["M9", 8.0, 16.8],
  ["M9", 2.0, 48.0], ["M9", 2.0, 51.0], ["M9", 2.0, 54.0], ["M9", 2.0, 57.0], ["M9", 2.0, 60.0], ["M9", 8.0, 48.0], ["M9", 8.0, 51.0], ["M9", 8.0, 54.0], ["M9", 8.0, 57.0], ["M9", 8.0, 60.0],
  ["M9", 2.0, 91.2], ["M9", 2.0, 94.2], ["M9", 2.0, 97.2], ["M9", 2.0, 100.2], ["M9", 2.0, 103.2], ["M9", 8.0, 91.2], ["M9", 8.0, 94.2], ["M9", 8.0, 97.2], ["M9", 8.0, 100.2], ["M9", 8.0, 103.2],
  ["M9", 2.0, 134.4], ["M9", 2.0, 137.4], ["M9", 2.0, 140.4], ["M9", 2.0, 143.4], ["M9", 2.0, 146.4], ["M9", 8.0, 134.4], ["M9", 8.0, 137.4], ["M9", 8.0, 140.4], ["M9", 8.0, 143.4], ["M9", 8.0, 146.4],
  ["M9", 2.0, 177.6], ["M9", 2.0, 180.6], ["M9", 2.0, 183.6], ["M9", 2.0, 186.6], ["M9", 2.0, 189.6], ["M9", 8.0, 177.6], ["M9", 8.0, 180.6], ["M9", 8.0, 183.6], ["M9", 8.0, 186.6], ["M9", 8.0, 189.6],
  ["M9", 2.0, 220.8], ["M9", 2.0, 223.8], ["M9", 2.0, 226.8], ["M9", 2.0, 229.8], ["M9", 2.0, 232.8], ["M9", 8.0, 220.8], ["M9", 8.0, 223.8], ["M9", 8.0, 226.8], ["M9", 8.0, 229.8], ["M9", 8.0, 232.8],
  ["M9", 45.2, 4.8], ["M9", 45.2, 7.8], ["M9", 45.2, 10.8], ["M9", 45.2, 13.8], ["M9", 45.2, 16.8], ["M9", 51.2, 4.8], ["M9", 51.2, 7.8], ["M9", 51.2, 10.8], ["M9", 51.2, 13.8], ["M9", 51.2, 16.8],
  ["M9", 45.2, 48.0], ["M9", 45.2, 51.0], ["M9", 45.2, 54.0], ["M9", 45.2, 57.0], ["M9", 45.2, 60.0], ["M9", 51.2, 48.0], ["M9", 51.2, 51.0], ["M9", 51.2, 54.0], ["M9", 51.2, 57.0], ["M9", 51.2, 60.0],
  ["M9", 45.2, 91.2], ["M9", 45.2, 94.2], ["M9", 45.2, 97.2], ["M9", 45.2, 100.2], ["M9", 45.2, 103.2], ["M9", 51.2, 91.2], ["M9", 51.2, 94.2], ["M9", 51.2, 97.2], ["M9", 51.2, 100.2], ["M9", 51.2, 103.2],
  ["M9", 45.2, 134.4], ["M9", 45.2, 137.4], ["M9", 45.2, 140.4], ["M9", 45.2, 143.4], ["M9", 45.2, 146.4], ["M9", 51.2, 134.4], ["M9", 51.2, 137.4], ["M9", 51.2, 140.4], ["M9", 51.2, 143.4], ["M9", 51.2, 146.4],
  ["M9", 45.2, 177.6], ["M9", 45.2, 180.6], ["M9", 45.2, 183.6], ["M9", 45.2, 186.6], ["M9", 45.2, 189.6], ["M9", 51.2, 177.6], ["M9", 51.2, 180.6], ["M9", 51.2, 183.6], ["M9", 51.2, 186.6], ["M9", 51.2, 189.6],
  ["M9", 45.2, 220.8], ["M9", 45.2, 223.8], ["M9", 45.2, 226.8], ["M9", 45.2, 229.8], ["M9", 45.2, 232.8], ["M9", 51.2, 220.8], ["M9", 51.2, 223.8], ["M9", 51.2, 226.8], ["M9", 51.2, 229.8], ["M9", 51.2, 232.8],
  ["M9", 88.4, 4.8], ["M9", 88.4, 7.8], ["M9", 88.4, 10.8], ["M9", 88.4, 13.8], ["M9", 88.4, 16.8], ["M9", 94.4, 4.8], ["M9", 94.4, 7.8], ["M9", 94.4, 10.8], ["M9", 94.4, 13.8], ["M9", 94.4, 16.8],
  ["M9", 88.4, 48.0], ["M9", 88.4, 51.0], ["M9", 88.4, 54.0], ["M9", 88.4, 57.0], ["M9", 88.4, 60.0], ["M9", 94.4, 48.0], ["M9", 94.4, 51.0], ["M9", 94.4, 54.0], ["M9", 94.4, 57.0], ["M9", 94.4, 60.0],
  ["M9", 88.4, 91.2], ["M9", 88.4, 94.2], ["M9", 88.4, 97.2], ["M9", 88.4, 100.2], ["M9", 88.4, 103.2], ["M9", 94.4, 91.2], ["M9", 94.4, 94.2], ["M9", 94.4, 97.2], ["M9", 94.4, 100.2], ["M9", 94.4, 103.2],
  ["M9", 88.4, 134.4], ["M9", 88.4, 137.4], ["M9", 88.4, 140.4], ["M9", 88.4, 143.4], ["M9", 88.4, 146.4], ["M9", 94.4, 134.4], ["M9", 94.4, 137.4], ["M9", 94.4, 140.4], ["M9", 94.4, 143.4], ["M9", 94.4, 146.4],
  ["M9", 88.4, 177.6], ["M9", 88.4, 180.6], ["M9", 88.4, 183.6], ["M9", 88.4, 186.6], ["M9", 88.4, 189.6], ["M9", 94.4, 177.6], ["M9", 94.4, 180.6], ["M9", 94.4, 183.6], ["M9", 94.4, 186.6], ["M9", 94.4, 189.6],
  ["M9", 88.4, 220.8], ["M9", 88.4, 223.8], ["M9", 88.4, 226.8], ["M9", 88.4, 229.8], ["M9", 88.4, 232.8], ["M9", 94.4, 220.8], ["M9", 94.4, 223.8], ["M9", 94.4, 226.8], ["M9", 94.4, 229.8], ["M9", 94.4, 232.8],
  ["M9", 131.6, 4.8], ["M9", 131.6, 7.8], ["M9", 131.6, 10.8], ["M9", 131.6, 13.8], ["M9", 131.6, 16.8], ["M9", 137.6, 4.8], ["M9", 137.6, 7.8], ["M9", 137.6, 10.8], ["M9", 137.6, 13.8], ["M9", 137.6, 16.8],
  ["M9", 131.6, 48.0], ["M9", 131.6, 51.0], ["M9", 131.6, 54.0], ["M9", 131.6, 57.0], ["M9", 131.6, 60.0], ["M9", 137.6, 48.0], ["M9", 137.6, 51.0], ["M9", 137.6, 54.0], ["M9", 137.6, 57.0], ["M9", 137.6, 60.0],
  ["M9", 131.6, 91.2], ["M9", 131.6, 94.2], ["M9", 131.6, 97.2], ["M9", 131.6, 100.2], ["M9", 131.6, 103.2], ["M9", 137.6, 91.2], ["M9", 137.6, 94.2], ["M9", 137.6, 97.2], ["M9", 137.6, 100.2], ["M9", 137.6, 103.2],
  ["M9", 131.6, 134.4], ["M9", 131.6, 137.4], ["M9", 131.6, 140.4], ["M9", 131.6, 143.4], ["M9", 131.6, 146.4], ["M9", 137.6, 134.4], ["M9", 137.6, 137.4], ["M9", 137.6, 140.4], ["M9", 137.6, 143.4], ["M9", 137.6, 146.4],
  ["M9", 131.6, 177.6], ["M9", 131.6, 180.6], ["M9", 131.6, 183.6], ["M9", 131.6, 186.6], ["M9", 131.6, 189.6], ["M9", 137.6, 177.6], ["M9", 137.6, 180.6], ["M9", 137.6, 183.6], ["M9", 137.6, 186.6], ["M9", 137.6, 189.6],
  ["M9", 131.6, 220.8], ["M9", 131.6, 223.8], ["M9", 131.6, 226.8], ["M9", 131.6, 229.8], ["M9", 131.6, 232.8], ["M9", 137.6, 220.8], ["M9", 137.6, 223.8], ["M9", 137.6, 226.8], ["M9", 137.6, 229.8], ["M9", 137.6, 232.8],
  ["M9", 174.8, 4.8], ["M9", 174.8, 7.8], ["M9", 174.8, 10.8], ["M9", 174.8, 13.8], ["M9", 174.8, 16.8], ["M9", 180.8, 4.8], ["M9", 180.8, 7.8], ["M9", 180.8, 10.8], ["M9", 180.8, 13.8], ["M9", 180.8, 16.8],
  ["M9", 174.8, 48.0], ["M9", 174.8, 51.0], ["M9", 174.8, 54.0], ["M9", 174.8, 57.0], ["M9", 174.8, 60.0], ["M9", 180.8, 48.0], ["M9", 180.8, 51.0], ["M9", 180.8, 54.0], ["M9", 180.8, 57.0], ["M9", 180.8, 60.0],
  ["M9", 174.8, 91.2], ["M9", 174.8, 94.2], ["M9", 174.8, 97.2], ["M9", 174.8, 100.2], ["M9", 174.8, 103.2], ["M9", 180.8, 91.2], ["M9", 180.8, 94.2], ["M9", 180.8, 97.2], ["M9", 180.8, 100.2], ["M9", 180.8, 103.2],
  ["M9", 174.8, 134.4], ["M9", 174.8, 137.4], ["M9", 174.8, 140.4], ["M9", 174.8, 143.4], ["M9", 174.8, 146.4], ["M9", 180.8, 134.4], ["M9", 180.8, 137.4], ["M9", 180.8, 140.4], ["M9", 180.8, 143.4], ["M9", 180.8, 146.4],
  ["M9", 174.8, 177.6], ["M9", 174.8, 180.6], ["M9", 174.8, 183.6], ["M9", 174.8, 186.6], ["M9", 174.8, 189.6], ["M9", 180.8, 177.6], ["M9", 180.8, 180.6], ["M9", 180.8, 183.6], ["M9", 180.8, 186.6], ["M9", 180.8, 189.6],
  ["M9", 174.8, 220.8], ["M9", 174.8, 223.8], ["M9", 174.8, 226.8], ["M9", 174.8, 229.8], ["M9", 174.8, 232.8], ["M9", 180.8, 220.8], ["M9", 180.8, 223.8], ["M9", 180.8, 226.8], ["M9", 180.8, 229.8], ["M9", 180.8, 232.8],
  ["M9", 218.0, 4.8], ["M9", 218.0, 7.8], ["M9", 218.0, 10.8], ["M9", 218.0, 13.8], ["M9", 218.0, 16.8], ["M9", 224.0, 4.8], ["M9", 224.0, 7.8], ["M9", 224.0, 10.8], ["M9", 224.0, 13.8], ["M9", 224.0, 16.8],
  ["M9", 218.0, 48.0], ["M9", 218.0, 51.0], ["M9", 218.0, 54.0], ["M9", 218.0, 57.0], ["M9", 218.0, 60.0], ["M9", 224.0, 48.0], ["M9", 224.0, 51.0], ["M9", 224.0, 54.0], ["M9", 224.0, 57.0], ["M9", 224.0, 60.0],
  ["M9", 218.0, 91.2], ["M9", 218.0, 94.2], ["M9", 218.0, 97.2], ["M9", 218.0, 100.2], ["M9", 218.0, 103.2], ["M9", 224.0, 91.2], ["M9", 224.0, 94.2], ["M9", 224.0, 97.2], ["M9", 224.0, 100.2], ["M9", 224.0, 103.2],
  ["M9", 218.0, 134.4], ["M9", 218.0, 137.4], ["M9", 218.0, 140.4], ["M9", 218.0, 143.4], ["M9", 218.0, 146.4], ["M9", 224.0, 134.4], ["M9", 224.0, 137.4], ["M9", 224.0, 140.4], ["M9", 224.0, 143.4], ["M9", 224.0, 146.4],
  ["M9", 218.0, 177.6], ["M9", 218.0, 180.6], ["M9", 218.0, 183.6], ["M9", 218.0, 186.6], ["M9", 218.0, 189.6], ["M9", 224.0, 177.6], ["M9", 224.0, 180.6], ["M9", 224.0, 183.6], ["M9", 224.0, 186.6], ["M9", 224.0, 189.6],
  ["M9", 218.0, 220.8], ["M9", 218.0, 223.8], ["M9", 218.0, 226.8], ["M9", 218.0, 229.8], ["M9", 218.0, 232.8], ["M9", 224.0, 220.8], ["M9", 224.0, 223.8], ["M9", 224.0, 226.8], ["M9", 224.0, 229.8], ["M9", 224.0, 232.8],
  ["M9", 261.2, 4.8], ["M9", 261.2, 7.8], ["M9", 261.2, 10.8], ["M9", 261.2, 13.8], ["M9", 261.2, 16.8], ["M9", 267.2, 4.8], ["M9", 267.2, 7.8], ["M9", 267.2, 10.8], ["M9", 267.2, 13.8], ["M9", 267.2, 16.8],
  ["M9", 261.2, 48.0], ["M9", 261.2, 51.0], ["M9", 261.2, 54.0], ["M9", 261.2, 57.0], ["M9", 261.2, 60.0], ["M9", 267.2, 48.0], ["M9", 267.2, 51.0], ["M9", 267.2, 54.0], ["M9", 267.2, 57.0], ["M9", 267.2, 60.0],
  ["M9", 261.2, 91.2], ["M9", 261.2, 94.2], ["M9", 261.2, 97.2], ["M9", 261.2, 100.2], ["M9", 261.2, 103.2], ["M9", 267.2, 91.2], ["M9", 267.2, 94.2], ["M9", 267.2, 97.2], ["M9", 267.2, 100.2], ["M9", 267.2, 103.2],
  ["M9", 261.2, 134.4], ["M9", 261.2, 137.4], ["M9", 261.2, 140.4], ["M9", 261.2, 143.4], ["M9", 261.2, 146.4], ["M9", 267.2, 134.4], ["M9", 267.2, 137.4], ["M9", 267.2, 140.4], ["M9", 267.2, 143.4], ["M9", 267.2, 146.4],
  ["M9", 261.2, 177.6], ["M9", 261.2, 180.6], ["M9", 261.2, 183.6], ["M9", 261.2, 186.6], ["M9", 261.2, 189.6], ["M9", 267.2, 177.6], ["M9", 267.2, 180.6], ["M9", 267.2, 183.6], ["M9", 267.2, 186.6], ["M9", 267.2, 189.6],
  ["M9", 261.2, 220.8], ["M9", 261.2, 223.8], ["M9", 261.2, 226.8], ["M9", 261.2, 229.8], ["M9", 261.2, 232.8], ["M9", 267.2, 220.8], ["M9", 267.2, 223.8], ["M9", 267.2, 226.8], ["M9", 267.2, 229.8], ["M9", 267.2, 232.8],
  ["M9", 304.4, 4.8], ["M9", 304.4, 7.8], ["M9", 304.4, 10.8], ["M9", 304.4, 13.8], ["M9", 304.4, 16.8], ["M9", 310.4, 4.8], ["M9", 310.4, 7.8], ["M9", 310.4, 10.8], ["M9", 310.4, 13.8], ["M9", 310.4, 16.8],
  ["M9", 304.4, 48.0], ["M9", 304.4, 51.0], ["M9", 304.4, 54.0], ["M9", 304.4, 57.0], ["M9", 304.4, 60.0], ["M9", 310.4, 48.0], ["M9", 310.4, 51.0], ["M9", 310.4, 54.0], ["M9", 310.4, 57.0], ["M9", 310.4, 60.0],
  ["M9", 304.4, 91.2], ["M9", 304.4, 94.2], ["M9", 304.4, 97.2], ["M9", 304.4, 100.2], ["M9", 304.4, 103.2], ["M9", 310.4, 91.2], ["M9", 310.4, 94.2], ["M9", 310.4, 97.2], ["M9", 310.4, 100.2], ["M9", 310.4, 103.2],
  ["M9", 304.4, 134.4], ["M9", 304.4, 137.4], ["M9", 304.4, 140.4], ["M9", 304.4, 143.4], ["M9", 304.4, 146.4], ["M9", 310.4, 134.4], ["M9", 310.4, 137.4], ["M9", 310.4, 140.4], ["M9", 310.4, 143.4], ["M9", 310.4, 146.4],
  ["M9", 304.4, 177.6], ["M9", 304.4, 180.6], ["M9", 304.4, 183.6], ["M9", 304.4, 186.6], ["M9", 304.4, 189.6], ["M9", 310.4, 177.6], ["M9", 310.4, 180.6], ["M9", 310.4, 183.6], ["M9", 310.4, 186.6], ["M9", 310.4, 189.6],
  ["M9", 304.4, 220.8], ["M9", 304.4, 223.8], ["M9", 304.4, 226.8], ["M9", 304.4, 229.8], ["M9", 304.4, 232.8], ["M9", 310.4, 220.8], ["M9", 310.4, 223.8], ["M9", 310.4, 226.8], ["M9", 310.4, 229.8], ["M9", 310.4, 232.8],
  ["M9", 347.6, 4.8], ["M9", 347.6, 7.8], ["M9", 347.6, 10.8], ["M9", 347.6, 13.8], ["M9", 347.6, 16.8], ["M9", 353.6, 4.8], ["M9", 353.6, 7.8], ["M9", 353.6, 10.8], ["M9", 353.6, 13.8], ["M9", 353.6, 16.8],
  ["M9", 347.6, 48.0], ["M9", 347.6, 51.0], ["M9", 347.6, 54.0], ["M9", 347.6, 57.0], ["M9", 347.6, 60.0], ["M9", 353.6, 48.0], ["M9", 353.6, 51.0], ["M9", 353.6, 54.0], ["M9", 353.6, 57.0], ["M9", 353.6, 60.0],
  ["M9", 347.6, 91.2], ["M9", 347.6, 94.2], ["M9", 347.6, 97.2], ["M9", 347.6, 100.2], ["M9", 347.6, 103.2], ["M9", 353.6, 91.2], ["M9", 353.6, 94.2], ["M9", 353.6, 97.2], ["M9", 353.6, 100.2], ["M9", 353.6, 103.2],
  ["M9", 347.6, 134.4], ["M9", 347.6, 137.4], ["M9", 347.6, 140.4], ["M9", 347.6, 143.4], ["M9", 347.6, 146.4], ["M9", 353.6, 134.4], ["M9", 353.6, 137.4], ["M9", 353.6, 140.4], ["M9", 353.6, 143.4], ["M9", 353.6, 146.4],
  ["M9", 347.6, 177.6], ["M9", 347.6, 180.6], ["M9", 347.6, 183.6], ["M9", 347.6, 186.6], ["M9", 347.6, 189.6], ["M9", 353.6, 177.6], ["M9", 353.6, 180.6], ["M9", 353.6, 183.6], ["M9", 353.6, 186.6], ["M9", 353.6, 189.6],
  ["M9", 347.6, 220.8], ["M9", 347.6, 223.8], ["M9", 347.6, 226.8], ["M9", 347.6, 229.8], ["M9", 347.6, 232.8], ["M9", 353.6, 220.8], ["M9", 353.6, 223.8], ["M9", 353.6, 226.8], ["M9", 353.6, 229.8], ["M9", 353.6, 232.8],
]
sources.VSS = [
  ["M9", 34.4, 26.4], ["M9", 34.4, 29.4], ["M9", 34.4, 32.4], ["M9", 34.4, 35.4], ["M9", 34.4, 38.4], ["M9", 40.4, 26.4], ["M9", 40.4, 29.4], ["M9", 40.4, 32.4], ["M9", 40.4, 35.4], ["M9", 40.4, 38.4],
  ["M9", 34.4, 69.6], ["M9", 34.4, 72.6], ["M9", 34.4, 75.6], ["M9", 34.4, 78.6], ["M9", 34.4, 81.6], ["M9", 40.4, 69.6], ["M9", 40.4, 72.6], ["M9", 40.4, 75.6], ["M9", 40.4, 78.6], ["M9", 40.4, 81.6],
  ["M9", 34.4, 112.8], ["M9", 34.4, 115.8], ["M9", 34.4, 118.8], ["M9", 34.4, 121.8], ["M9", 34.4, 124.8], ["M9", 40.4, 112.8], ["M9", 40.4, 115.8], ["M9", 40.4, 118.8], ["M9", 40.4, 121.8], ["M9", 40.4, 124.8],
  ["M9", 34.4, 156.0], ["M9", 34.4, 159.0], ["M9", 34.4, 162.0], ["M9", 34.4, 165.0], ["M9", 34.4, 168.0], ["M9", 40.4, 156.0], ["M9", 40.4, 159.0], ["M9", 40.4, 162.0], ["M9", 40.4, 165.0], ["M9", 40.4, 168.0],
  ["M9", 34.4, 199.2], ["M9", 34.4, 202.2], ["M9", 34.4, 205.2], ["M9", 34.4, 208.2], ["M9", 34.4, 211.2], ["M9", 40.4, 199.2], ["M9", 40.4, 202.2], ["M9", 40.4, 205.2], ["M9", 40.4, 208.2], ["M9", 40.4, 211.2],
  ["M9", 34.4, 242.4], ["M9", 34.4, 245.4], ["M9", 34.4, 248.4], ["M9", 34.4, 251.4], ["M9", 34.4, 254.4], ["M9", 40.4, 242.4], ["M9", 40.4, 245.4], ["M9", 40.4, 248.4], ["M9", 40.4, 251.4], ["M9", 40.4, 254.4],
  ["M9", 77.6, 26.4], ["M9", 77.6, 29.4], ["M9", 77.6, 32.4], ["M9", 77.6, 35.4], ["M9", 77.6, 38.4], ["M9", 83.6, 26.4], ["M9", 83.6, 29.4], ["M9", 83.6, 32.4], ["M9", 83.6, 35.4], ["M9", 83.6, 38.4],
  ["M9", 77.6, 69.6], ["M9", 77.6, 72.6], ["M9", 77.6, 75.6], ["M9", 77.6, 78.6], ["M9", 77.6, 81.6], ["M9", 83.6, 69.6], ["M9", 83.6, 72.6], ["M9", 83.6, 75.6], ["M9", 83.6, 78.6], ["M9", 83.6, 81.6],
  ["M9", 77.6, 112.8], ["M9", 77.6, 115.8], ["M9", 77.6, 118.8], ["M9", 77.6, 121.8], ["M9", 77.6, 124.8], ["M9", 83.6, 112.8], ["M9", 83.6, 115.8], ["M9", 83.6, 118.8], ["M9", 83.6, 121.8], ["M9", 83.6, 124.8],
  ["M9", 77.6, 156.0], ["M9", 77.6, 159.0], ["M9", 77.6, 162.0], ["M9", 77.6, 165.0], ["M9", 77.6, 168.0], ["M9", 83.6, 156.0], ["M9", 83.6, 159.0], ["M9", 83.6, 162.0], ["M9", 83.6, 165.0], ["M9", 83.6, 168.0],
  ["M9", 77.6, 199.2], ["M9", 77.6, 202.2], ["M9", 77.6, 205.2], ["M9", 77.6, 208.2], ["M9", 77.6, 211.2], ["M9", 83.6, 199.2], ["M9", 83.6, 202.2], ["M9", 83.6, 205.2], ["M9", 83.6, 208.2], ["M9", 83.6, 211.2],
  ["M9", 77.6, 242.4], ["M9", 77.6, 245.4], ["M9", 77.6, 248.4], ["M9", 77.6, 251.4], ["M9", 77.6, 254.4], ["M9", 83.6, 242.4], ["M9", 83.6, 245.4], ["M9", 83.6, 248.4], ["M9", 83.6, 251.4], ["M9", 83.6, 254.4],
  ["M9", 120.8, 26.4], ["M9", 120.8, 29.4], ["M9", 120.8, 32.4], ["M9", 120.8, 35.4], ["M9", 120.8, 38.4], ["M9", 126.8, 26.4], ["M9", 126.8, 29.4], ["M9", 126.8, 32.4], ["M9", 126.8, 35.4], ["M9", 126.8, 38.4],
  ["M9", 120.8, 69.6], ["M9", 120.8, 72.6], ["M9", 120.8, 75.6], ["M9", 120.8, 78.6], ["M9", 120.8, 81.6], ["M9", 126.8, 69.6], ["M9", 126.8, 72.6], ["M9", 126.8, 75.6], ["M9", 126.8, 78.6], ["M9", 126.8, 81.6],
  ["M9", 120.8, 112.8], ["M9", 120.8, 115.8], ["M9", 120.8, 118.8], ["M9", 120.8, 121.8], ["M9", 120.8, 124.8], ["M9", 126.8, 112.8], ["M9", 126.8, 115.8], ["M9", 126.8, 118.8], ["M9", 126.8, 121.8], ["M9", 126.8, 124.8],
  ["M9", 120.8, 156.0], ["M9", 120.8, 159.0], ["M9", 120.8, 162.0], ["M9", 120.8, 165.0], ["M9", 120.8, 168.0], ["M9", 126.8, 156.0], ["M9", 126.8, 159.0], ["M9", 126.8, 162.0], ["M9", 126.8, 165.0], ["M9", 126.8, 168.0],
  ["M9", 120.8, 199.2], ["M9", 120.8, 202.2], ["M9", 120.8, 205.2], ["M9", 120.8, 208.2], ["M9", 120.8, 211.2], ["M9", 126.8, 199.2], ["M9", 126.8, 202.2], ["M9", 126.8, 205.2], ["M9", 126.8, 208.2], ["M9", 126.8, 211.2],
  ["M9", 120.8, 242.4], ["M9", 120.8, 245.4], ["M9", 120.8, 248.4], ["M9", 120.8, 251.4], ["M9", 120.8, 254.4], ["M9", 126.8, 242.4], ["M9", 126.8, 245.4], ["M9", 126.8, 248.4], ["M9", 126.8, 251.4], ["M9", 126.8, 254.4],
  ["M9", 164.0, 26.4], ["M9", 164.0, 29.4], ["M9", 164.0, 32.4], ["M9", 164.0, 35.4], ["M9", 164.0, 38.4], ["M9", 170.0, 26.4], ["M9", 170.0, 29.4], ["M9", 170.0, 32.4], ["M9", 170.0, 35.4], ["M9", 170.0, 38.4],
  ["M9", 164.0, 69.6], ["M9", 164.0, 72.6], ["M9", 164.0, 75.6], ["M9", 164.0, 78.6], ["M9", 164.0, 81.6], ["M9", 170.0, 69.6], ["M9", 170.0, 72.6], ["M9", 170.0, 75.6], ["M9", 170.0, 78.6], ["M9", 170.0, 81.6],
  ["M9", 164.0, 112.8], ["M9", 164.0, 115.8], ["M9", 164.0, 118.8], ["M9", 164.0, 121.8], ["M9", 164.0, 124.8], ["M9", 170.0, 112.8], ["M9", 170.0, 115.8], ["M9", 170.0, 118.8], ["M9", 170.0, 121.8], ["M9", 170.0, 124.8],
  ["M9", 164.0, 156.0], ["M9", 164.0, 159.0], ["M9", 164.0, 162.0], ["M9", 164.0, 165.0], ["M9", 164.0, 168.0], ["M9", 170.0, 156.0], ["M9", 170.0, 159.0], ["M9", 170.0, 162.0], ["M9", 170.0, 165.0], ["M9", 170.0, 168.0],
  ["M9", 164.0, 199.2], ["M9", 164.0, 202.2], ["M9", 164.0, 205.2], ["M9", 164.0, 208.2], ["M9", 164.0, 211.2], ["M9", 170.0, 199.2], ["M9", 170.0, 202.2], ["M9", 170.0, 205.2], ["M9", 170.0, 208.2], ["M9", 170.0, 211.2],
  ["M9", 164.0, 242.4], ["M9", 164.0, 245.4], ["M9", 164.0, 248.4], ["M9", 164.0, 251.4], ["M9", 164.0, 254.4], ["M9", 170.0, 242.4], ["M9", 170.0, 245.4], ["M9", 170.0, 248.4], ["M9", 170.0, 251.4], ["M9", 170.0, 254.4],
  ["M9", 207.2, 26.4], ["M9", 207.2, 29.4], ["M9", 207.2, 32.4], ["M9", 207.2, 35.4], ["M9", 207.2, 38.4], ["M9", 213.2, 26.4], ["M9", 213.2, 29.4], ["M9", 213.2, 32.4], ["M9", 213.2, 35.4], ["M9", 213.2, 38.4],
  ["M9", 207.2, 69.6], ["M9", 207.2, 72.6], ["M9", 207.2, 75.6], ["M9", 207.2, 78.6], ["M9", 207.2, 81.6], ["M9", 213.2, 69.6], ["M9", 213.2, 72.6], ["M9", 213.2, 75.6], ["M9", 213.2, 78.6], ["M9", 213.2, 81.6],
  ["M9", 207.2, 112.8], ["M9", 207.2, 115.8], ["M9", 207.2, 118.8], ["M9", 207.2, 121.8], ["M9", 207.2, 124.8], ["M9", 213.2, 112.8], ["M9", 213.2, 115.8], ["M9", 213.2, 118.8], ["M9", 213.2, 121.8], ["M9", 213.2, 124.8],
  ["M9", 207.2, 156.0], ["M9", 207.2, 159.0], ["M9", 207.2, 162.0], ["M9", 207.2, 165.0], ["M9", 207.2, 168.0], ["M9", 213.2, 156.0], ["M9", 213.2, 159.0], ["M9", 213.2, 162.0], ["M9", 213.2, 165.0], ["M9", 213.2, 168.0],
  ["M9", 207.2, 199.2], ["M9", 207.2, 202.2], ["M9", 207.2, 205.2], ["M9", 207.2, 208.2], ["M9", 207.2, 211.2], ["M9", 213.2, 199.2], ["M9", 213.2, 202.2], ["M9", 213.2, 205.2], ["M9", 213.2, 208.2], ["M9", 213.2, 211.2],
  ["M9", 207.2, 242.4], ["M9", 207.2, 245.4], ["M9", 207.2, 248.4], ["M9", 207.2, 251.4], ["M9", 207.2, 254.4], ["M9", 213.2, 242.4], ["M9", 213.2, 245.4], ["M9", 213.2, 248.4], ["M9", 213.2, 251.4], ["M9", 213.2, 254.4],
  ["M9", 250.4, 26.4], ["M9", 250.4, 29.4], ["M9", 250.4, 32.4], ["M9", 250.4, 35.4], ["M9", 250.4, 38.4], ["M9", 256.4, 26.4], ["M9", 256.4, 29.4], ["M9", 256.4, 32.4], ["M9", 256.4, 35.4], ["M9", 256.4, 38.4],
  ["M9", 250.4, 69.6], ["M9", 250.4, 72.6], ["M9", 250.4, 75.6], ["M9", 250.4, 78.6], ["M9", 250.4, 81.6], ["M9", 256.4, 69.6], ["M9", 256.4, 72.6], ["M9", 256.4, 75.6], ["M9", 256.4, 78.6], ["M9", 256.4, 81.6],
  ["M9", 250.4, 112.8], ["M9", 250.4, 115.8], ["M9", 250.4, 118.8], ["M9", 250.4, 121.8], ["M9", 250.4, 124.8], ["M9", 256.4, 112.8], ["M9", 256.4, 115.8], ["M9", 256.4, 118.8], ["M9", 256.4, 121.8], ["M9", 256.4, 124.8],
  ["M9", 250.4, 156.0], ["M9", 250.4, 159.0], ["M9", 250.4, 162.0], ["M9", 250.4, 165.0], ["M9", 250.4, 168.0], ["M9", 256.4, 156.0], ["M9", 256.4, 159.0], ["M9", 256.4, 162.0], ["M9", 256.4, 165.0], ["M9", 256.4, 168.0],
  ["M9", 250.4, 199.2], ["M9", 250.4, 202.2], ["M9", 250.4, 205.2], ["M9", 250.4, 208.2], ["M9", 250.4, 211.2], ["M9", 256.4, 199.2], ["M9", 256.4, 202.2], ["M9", 256.4, 205.2], ["M9", 256.4, 208.2], ["M9", 256.4, 211.2],
  ["M9", 250.4, 242.4], ["M9", 250.4, 245.4], ["M9", 250.4, 248.4], ["M9", 250.4, 251.4], ["M9", 250.4, 254.4], ["M9", 256.4, 242.4], ["M9", 256.4, 245.4], ["M9", 256.4, 248.4], ["M9", 256.4, 251.4], ["M9", 256.4, 254.4],
  ["M9", 293.6, 26.4], ["M9", 293.6, 29.4], ["M9", 293.6, 32.4], ["M9", 293.6, 35.4], ["M9", 293.6, 38.4], ["M9", 299.6, 26.4], ["M9", 299.6, 29.4], ["M9", 299.6, 32.4], ["M9", 299.6, 35.4], ["M9", 299.6, 38.4],
  ["M9", 293.6, 69.6], ["M9", 293.6, 72.6], ["M9", 293.6, 75.6], ["M9", 293.6, 78.6], ["M9", 293.6, 81.6], ["M9", 299.6, 69.6], ["M9", 299.6, 72.6], ["M9", 299.6, 75.6], ["M9", 299.6, 78.6], ["M9", 299.6, 81.6],
  ["M9", 293.6, 112.8], ["M9", 293.6, 115.8], ["M9", 293.6, 118.8], ["M9", 293.6, 121.8], ["M9", 293.6, 124.8], ["M9", 299.6, 112.8], ["M9", 299.6, 115.8], ["M9", 299.6, 118.8], ["M9", 299.6, 121.8], ["M9", 299.6, 124.8],
  ["M9", 293.6, 156.0], ["M9", 293.6, 159.0], ["M9", 293.6, 162.0], ["M9", 293.6, 165.0], ["M9", 293.6, 168.0], ["M9", 299.6, 156.0], ["M9", 299.6, 159.0], ["M9", 299.6, 162.0], ["M9", 299.6, 165.0], ["M9", 299.6, 168.0],
  ["M9", 293.6, 199.2], ["M9", 293.6, 202.2], ["M9", 293.6, 205.2], ["M9", 293.6, 208.2], ["M9", 293.6, 211.2], ["M9", 299.6, 199.2], ["M9", 299.6, 202.2], ["M9", 299.6, 205.2], ["M9", 299.6, 208.2], ["M9", 299.6, 211.2],
  ["M9", 293.6, 242.4], ["M9", 293.6, 245.4], ["M9", 293.6, 248.4], ["M9", 293.6, 251.4], ["M9", 293.6, 254.4], ["M9", 299.6, 242.4], ["M9", 299.6, 245.4], ["M9", 299.6, 248.4], ["M9", 299.6, 251.4], ["M9", 299.6, 254.4],
  ["M9", 336.8, 26.4], ["M9", 336.8, 29.4], ["M9", 336.8, 32.4], ["M9", 336.8, 35.4], ["M9", 336.8, 38.4], ["M9", 342.8, 26.4], ["M9", 342.8, 29.4], ["M9", 342.8, 32.4], ["M9", 342.8, 35.4], ["M9", 342.8, 38.4],
  ["M9", 336.8, 69.6], ["M9", 336.8, 72.6], ["M9", 336.8, 75.6], ["M9", 336.8, 78.6], ["M9", 336.8, 81.6], ["M9", 342.8, 69.6], ["M9", 342.8, 72.6], ["M9", 342.8, 75.6], ["M9", 342.8, 78.6], ["M9", 342.8, 81.6],
  ["M9", 336.8, 112.8], ["M9", 336.8, 115.8], ["M9", 336.8, 118.8], ["M9", 336.8, 121.8], ["M9", 336.8, 124.8], ["M9", 342.8, 112.8], ["M9", 342.8, 115.8], ["M9", 342.8, 118.8], ["M9", 342.8, 121.8], ["M9", 342.8, 124.8],
  ["M9", 336.8, 156.0], ["M9", 336.8, 159.0], ["M9", 336.8, 162.0], ["M9", 336.8, 165.0], ["M9", 336.8, 168.0], ["M9", 342.8, 156.0], ["M9", 342.8, 159.0], ["M9", 342.8, 162.0], ["M9", 342.8, 165.0], ["M9", 342.8, 168.0],
  ["M9", 336.8, 199.2], ["M9", 336.8, 202.2], ["M9", 336.8, 205.2], ["M9", 336.8, 208.2], ["M9", 336.8, 211.2], ["M9", 342.8, 199.2], ["M9", 342.8, 202.2], ["M9", 342.8, 205.2], ["M9", 342.8, 208.2], ["M9", 342.8, 211.2],
  ["M9", 336.8, 242.4], ["M9", 336.8, 245.4], ["M9", 336.8, 248.4], ["M9", 336.8, 251.4], ["M9", 336.8, 254.4], ["M9", 342.8, 242.4], ["M9", 342.8, 245.4], ["M9", 342.8, 248.4], ["M9", 342.8, 251.4], ["M9", 342.8, 254.4],
]

# The committed pin order is the one that the floorplan placed.
[[rebuilt]]
committed = "constraints/suhail_tr/pin_order.txt"
built = "build/suhail_tr/pin_order.txt"

# Bad inputs of the project's own checks that need the top's layout or both levels, and the top's
# RTL faults. Each is planted in a copy of the project and both levels' builds. $grade is expanded in
# a fault's build and command as anywhere in this file, so the checks run at the grade of the run
# even when it was started without make.
[[fault]]
name = "heavy_parasitics"
build = "python3 tests/faults/heavy_parasitics.py build/tr_lane/10_finish.spef build/tr_lane/heavy.spef && mv build/tr_lane/heavy.spef build/tr_lane/10_finish.spef"
command = "make check-flat GRADE=$grade"
says = "FAIL func_a SS setup WNS"
needs = ["build/tr_lane/10_finish.v", "build/tr_lane/10_finish.spef", "build/suhail_tr/10_finish.v", "build/suhail_tr/10_finish.spef"]

# Coupling eight times too large in the lane's parasitics, seen by the flat run's coupled slack.
[[fault]]
name = "heavy_coupling"
build = "python3 tests/faults/heavy_coupling.py build/tr_lane/10_finish.spef build/tr_lane/10_finish.spef"
command = "make check-crosstalk FLAT_RUNS=func_a_SS GRADE=$grade"
says = "FAIL func_a SS coupled setup WNS"
needs = ["build/tr_lane/10_finish.v", "build/tr_lane/10_finish.spef", "build/suhail_tr/10_finish.v", "build/suhail_tr/10_finish.spef"]

# The clock arrivals are damaged after the flat run that wrote them, which make then keeps.
[[fault]]
name = "late_clock_pin"
build = "make build/checks/$grade/flat/func_a_SS/slack.txt GRADE=$grade && python3 tests/faults/late_clock_pin.py build/checks/$grade/flat/func_a_SS build/checks/$grade/late_clock_pin && rm -r build/checks/$grade/flat/func_a_SS && mv build/checks/$grade/late_clock_pin build/checks/$grade/flat/func_a_SS"
command = "make check-clocks GRADE=$grade"
says = "FAIL func_a SS"
needs = ["build/tr_lane/10_finish.v", "build/tr_lane/10_finish.spef", "build/suhail_tr/10_finish.v", "build/suhail_tr/10_finish.spef", "build/checks/$grade/flat/func_a_SS/clock_pins.txt", "build/checks/$grade/flat/func_a_FF/clock_pins.txt", "build/checks/$grade/flat/func_b_SS/clock_pins.txt", "build/checks/$grade/flat/func_b_FF/clock_pins.txt", "build/checks/$grade/flat/shift_SS/clock_pins.txt", "build/checks/$grade/flat/shift_FF/clock_pins.txt"]

[[fault]]
name = "all_slvt_top"
build = "python3 tests/faults/all_slvt.py build/suhail_tr/10_finish.v build/suhail_tr/10_finish.v"
command = "make check-vt GRADE=$grade"
says = "FAIL suhail_tr: SLVT"
needs = ["build/tr_lane/10_finish.v", "build/suhail_tr/10_finish.v"]

[[fault]]
name = "scan_enable_cut_top"
build = "python3 tests/faults/scan_enable_cut.py build/suhail_tr/10_finish.v build/suhail_tr/10_finish.v"
command = "make check-scan GRADE=$grade"
says = "SCAN FAIL: 1 of 36 chains"
needs = ["build/tr_lane/10_finish.v", "build/suhail_tr/10_finish.v"]

[[fault]]
patch = "tests/faults/rate_ack_unreset.patch"
command = "make check-xprop GRADE=$grade"
says = "XPROP FAIL"

[[fault]]
patch = "tests/faults/mux_overlap.patch"
command = "make check-rate-switch GRADE=$grade"
says = "RATE FAIL"

[[fault]]
patch = "tests/faults/rate_drain_short.patch"
command = "make check-rate-switch GRADE=$grade"
says = "clk_core edges after s_axis_tready fell, not 16"

[[fault]]
patch = "tests/faults/rate_gate_late_shut.patch"
command = "make check-rate-switch GRADE=$grade"
says = "FAIL gated_1 rose after rate_b_enable fell"

[[fault]]
patch = "tests/faults/rate_gate_unlatched.patch"
command = "make check-rate-switch GRADE=$grade"
says = "FAIL gated_1 passed the clk_b edge at which rate_b_enable rose"

# The lane's finished report is raised, and the top's drop comes from a run of the ir check alone.
[[fault]]
name = "ir_over"
build = "python3 tests/faults/ir_over.py build/signoff/tr_lane-$grade/report.json build/signoff/tr_lane-$grade/report.json"
command = "make check-ir-top GRADE=$grade"
says = "FAIL VDD: tr_lane"
needs = ["build/suhail_tr/10_finish.def"]

# The proof of the routed top against its RTL, on a netlist with one output driver inverted.
[[fault]]
name = "output_inverted"
build = "python3 tests/faults/output_inverted.py build/suhail_tr/10_finish.v build/suhail_tr/10_finish.v 'm_axis_tdata[0]'"
command = "make check-equivalence-top GRADE=$grade"
says = "EQUIVALENCE FAIL suhail_tr: the routed netlist differs from the RTL"
needs = ["build/suhail_tr/10_finish.v", "build/suhail_tr/synth/stages/*"]

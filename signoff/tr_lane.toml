# One layout, signed off at each speed grade of rate A: -D grade=g1125 for the faster one. The grade's
# file adds its design file, its clock entry and its port budgets in func_a.
include = ["signoff/tr_lane.limits.toml", "signoff/grades/tr_lane-$grade.toml"]
name = "tr_lane-$grade"

[vars]
grade = "g1062"

# clk_lane is a gated branch of clk_core at the top, so the two keep a fixed phase.
related_clocks = [["clk_core", "clk_lane"]]

[files]
synth = "build/tr_lane/1_synth.v"
def = "build/tr_lane/10_finish.def"
gds = "build/tr_lane/tr_lane.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/tr_lane/func_a.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "func_b"
sdc = ["constraints/tr_lane/func_b.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/tr_lane/shift.sdc"]
vars = { GRADE = "$grade" }

# The lane's port budgets: 40% of the period inside the lane and 60% at the top, on every port; func_a's
# stand in the grade's file. Minimum delays are the top's: 30 ps into the lane, 20 ps of hold at the
# top's registers.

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the lane's only writable field is CTRL.TED_SHIFT in bits 1:0, so the other bits of a configuration write are dropped"

# Bad inputs of the project's own checks, each planted in a copy of the lane's build. Only the lane
# is built at this point of make signoff, so faults that need the top's layout stand in suhail_tr.
# $grade is expanded in a fault's command as anywhere in this file, so the checks run at the grade of
# the run even when it was started without make.
[[fault]]
name = "sram_flipped"
build = "python3 tests/faults/sram_flipped.py build/tr_lane/5_scan.def build/tr_lane/5_scan.def"
command = "make check-floorplan GRADE=$grade"
says = "orientation MX (expected R0)"
needs = ["build/tr_lane/5_scan.def"]

[[fault]]
name = "scan_enable_cut_lane"
build = "python3 tests/faults/scan_enable_cut.py build/tr_lane/10_finish.v build/tr_lane/10_finish.v"
command = "make check-scan-lane GRADE=$grade"
says = "SCAN FAIL"
needs = ["build/tr_lane/10_finish.v"]

[[fault]]
name = "all_slvt_lane"
build = "python3 tests/faults/all_slvt.py build/tr_lane/10_finish.v build/tr_lane/10_finish.v"
command = "make check-vt-lane GRADE=$grade"
says = "FAIL tr_lane: SLVT"
needs = ["build/tr_lane/10_finish.v"]

[[fault]]
patch = "tests/faults/loop_extra_stages.patch"
command = "make check-loop GRADE=$grade"
says = "LOOP FAIL"

[[fault]]
patch = "tests/faults/farrow_coarse_mu.patch"
command = "make check-model-case GRADE=$grade"
says = "MODEL FAIL"

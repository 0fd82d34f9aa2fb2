# tr_lane at speed grade g1125, rate A at 9 GBd: clk_a at 1.125 GHz (888.889 ps). The lane's clocks
# are branches of clk_a's tree at the top, so both take the grade's period; the entry tightens the
# locked limits' "*".
design = "designs/tr_lane-g1125.json"

[[timing.clock]]
name = ["clk_lane", "clk_core"]
modes = ["func_a"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.028]

# The lane's port budgets in func_a: 40% of the period inside the lane and 60% at the top.
[[timing.port]]
name = ["*"]
modes = ["func_a"]
input_ns = [0.030, 0.5333]
output_ns = [-0.020, 0.5333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the grade's design file is generated from the released one by scripts/grades.py (make grade-designs)
[[rebuilt]]
committed = "designs/tr_lane-g1125.json"
built = "build/grades/tr_lane-g1125.json"

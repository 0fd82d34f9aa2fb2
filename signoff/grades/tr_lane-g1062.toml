# tr_lane at the released speed grade, rate A at 8.5 GBd: clk_a at 1.0625 GHz (941.176 ps), the locked
# limits' own period.
design = "designs/tr_lane.json"

# The lane's port budgets in func_a: 40% of the period inside the lane and 60% at the top.
[[timing.port]]
name = ["*"]
modes = ["func_a"]
input_ns = [0.030, 0.5647]
output_ns = [-0.020, 0.5647]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The ECO of release 1.4 at speed grade g1125, rate A at 9 GBd: clk_a at 1.125 GHz (888.889 ps). The entry tightens
# the locked limits' "*" for clk_a in func_a; rate B, shift and the port budgets in ps stay.
design = "designs/suhail_tr_eco-g1125.json"

[[timing.clock]]
name = ["clk_a"]
modes = ["func_a"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.028]

# the grade's design file is generated from the released one by scripts/grades.py (make grade-designs)
[[rebuilt]]
committed = "designs/suhail_tr_eco-g1125.json"
built = "build/grades/suhail_tr_eco-g1125.json"

# power from the bench's workload run at the grade's clk_a
[power]
workload = "test=workload,period_ns=0.888889"

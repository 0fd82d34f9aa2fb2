# The ECO of release 1.4 at the released speed grade, rate A at 8.5 GBd: clk_a at 1.0625 GHz (941.176 ps), the
# locked limits' own period.
design = "designs/suhail_tr_eco.json"

# power from the bench's workload run at the grade's clk_a
[power]
workload = "test=workload"

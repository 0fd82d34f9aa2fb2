# tr_lane: one lane partition of suhail_tr, placed eight times.
# The specification's limits for the partition. Its port budgets follow the floorplan and are set with it.
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the planned 25,000 cells of one lane

[limits]
ir_drop_pct = 1.0              # static drop per rail inside the lane; the top has 2.0 of the 3% budget

[routing]
top_layer = "M6"               # lanes route on M1..M6; M7 over them belongs to the top

[power]
macro_mw.fakeregfile_128x64 = 3.0   # the deskew SRAM counts 3 mW; added to what its Liberty states, so the Liberty given to sign-off carries no placeholder internal power

# Clocks, by mode: clk_lane and clk_core are one clock in phase, as are both in shift.
[[timing.clock]]
name = ["*"]
modes = ["func_a"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["func_b"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

# Outline fixed at RTL freeze: 75.168 x 96.120 um (60% utilization of the core less the SRAM, 1.28:1).
[[goal]]
figure = "die_area_um2"
min = 7224.0
max = 7227.0

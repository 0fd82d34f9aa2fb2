# suhail_tr: joint timing recovery and lane deskew, top level.
# The specification's limits for the top. Lane partitions are hardened blocks (tr_lane).
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top's own planned 16,000 cells (lanes are macros here)

[limits]
ir_drop_pct = 2.0              # static drop per rail at the top, to the lanes' pins; the lane has 1.0 of the 3% budget

[routing]
top_layer = "M7"               # signals and clocks on M1..M7; M8 and M9 carry power

# Clocks, by mode. The first entry that matches binds, so named entries come first.
[[timing.clock]]
name = ["clk_b"]
modes = ["func_a"]
period_ns = 1.333333           # PLL output 1 (750 MHz), present only at the rate mux in func_a
uncertainty_ns = [0.008, 0.040]
optional = true

[[timing.clock]]
name = ["scan_clk"]
modes = ["func_a", "func_b"]
period_ns = 5.0                # test controller clock, present only at the test mux in functional modes
uncertainty_ns = [0.008, 0.040]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["func_a"]
period_ns = 0.941176           # clk_a, 1.0625 GHz, rate A
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["func_b"]
period_ns = 1.333333           # clk_b, 750 MHz, rate B
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                # scan_clk, 200 MHz, shift only
uncertainty_ns = [0.008, 0.040]

# Port budgets, by mode.
[[timing.port]]
name = ["*"]
modes = ["func_a"]
input_ns = [0.030, 0.425]
output_ns = [-0.020, 0.375]    # output hold requirement of 20 ps
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func_b"]
input_ns = [0.030, 0.600]
output_ns = [-0.020, 0.535]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.6, 40.0]        # 40% of the shift period; min 30 ps
output_pct = [-0.4, 40.0]      # 40% of the shift period; hold requirement 20 ps
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_out_symbols_per_cycle"   # FIGURE out_symbols_per_cycle, workload run, after lock
min = 7.99

[[goal]]
figure = "bench_max_relock_cycles"       # FIGURE relock_cycles, worst run: rate switch to every lane locked
max = 4000

# Outline fixed at RTL freeze: 362.988 x 259.470 um (1.40:1, channels of at most 12 um).
[[goal]]
figure = "die_area_um2"
min = 94180.0
max = 94190.0

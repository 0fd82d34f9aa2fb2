# Only the clock muxes' enable synchronizers and sb_rate_ack cross between the three sources. Each crossing is
# bounded to one clk_a period without hold, because a two-register synchronizer takes it.
foreach launch {clk_a clk_b scan_clk} {
  foreach capture {clk_a clk_b scan_clk} {
    if {$launch eq $capture} continue
    set_max_delay -ignore_clock_latency $clk_a_period -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# u_rate_ack_sync takes the rate mux's clk_b enable into clk_core. In func_b both ends run on clk_b, and
# the first stage keeps the crossing bound of the other modes without a hold check. The specification's
# section "Hold exception on sb_rate_ack" shows that a hold race there only moves sb_rate_ack one edge.
set rate_enable [get_pins {u_rate_mux.u_sync_1.data_out*/CLK}]
set rate_ack_first [get_pins {u_rate_ack_sync.stage_1*/D}]
set_max_delay -ignore_clock_latency $clk_a_period -from $rate_enable -to $rate_ack_first
set_false_path -hold -from $rate_enable -to $rate_ack_first

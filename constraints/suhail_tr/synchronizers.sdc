# u_rate_ack_sync takes the rate mux's clk_b enable into clk_core. In func_b both ends run on clk_b,
# the capture end some 400 ps later behind both muxes and the tree, so a hold check there would only
# fill the synchronizer's input with delay. Its first stage keeps the crossing bound of the other
# modes, without hold.
set rate_enable [get_pins {u_rate_mux.u_sync_1.data_out*/CLK}]
set rate_ack_first [get_pins {u_rate_ack_sync.stage_1*/D}]
set_max_delay -ignore_clock_latency 941 -from $rate_enable -to $rate_ack_first
set_false_path -hold -from $rate_enable -to $rate_ack_first

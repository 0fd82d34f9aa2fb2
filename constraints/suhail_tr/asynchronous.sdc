# rst_n and sb_rate_sel are asynchronous and end on synchronizers: bounded, no hold
set_max_delay -ignore_clock_latency $clk_a_period -from [get_ports {rst_n sb_rate_sel}]
set_false_path -hold -from [get_ports {rst_n sb_rate_sel}]

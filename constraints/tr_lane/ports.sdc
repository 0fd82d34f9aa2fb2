# boundary
set_load 5 [all_outputs]
if {![info exists ::bare_inputs]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# The top owns 60% of the period on every port and the lane 40%. Delays count from the mean clock
# arrival at the lane's registers, so the budget holds whatever the tree's insertion.
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival clk_lane]
set core [at_mean_arrival clk_core]
set outside [expr {0.6 * $period}]
set input_hold 30
set output_hold -20

# samples
set_input_delay {*}$lane -max $outside [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$lane -min $input_hold [get_ports {smp_valid smp_data[*]}]

# configuration
set_input_delay {*}$lane -max $outside [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$lane -min $input_hold [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$lane -max $outside [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$lane -min $output_hold [get_ports {cfg_rvalid cfg_rdata[*]}]

# timing loop
set_input_delay {*}$lane -max $outside [get_ports {ted_dump ph_valid ph_phase[*] ph_freq[*] ph_slip[*] ph_skip_index[*]}]
set_input_delay {*}$lane -min $input_hold [get_ports {ted_dump ph_valid ph_phase[*] ph_freq[*] ph_slip[*] ph_skip_index[*]}]
set_output_delay {*}$lane -max $outside [get_ports {ted_valid ted_error[*]}]
set_output_delay {*}$lane -min $output_hold [get_ports {ted_valid ted_error[*]}]

# write index
set_input_delay {*}$lane -max $outside [get_ports {ix_load ix_value[*]}]
set_input_delay {*}$lane -min $input_hold [get_ports {ix_load ix_value[*]}]
set_output_delay {*}$lane -max $outside [get_ports {wr_index[*]}]
set_output_delay {*}$lane -min $output_hold [get_ports {wr_index[*]}]

# deskew read
set_input_delay {*}$core -max $outside [get_ports {rd_en rd_addr[*]}]
set_input_delay {*}$core -min $input_hold [get_ports {rd_en rd_addr[*]}]
set_output_delay {*}$core -max $outside [get_ports {rd_data[*]}]
set_output_delay {*}$core -min $output_hold [get_ports {rd_data[*]}]

# reset and test
set_input_delay {*}$lane -max $outside [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$lane -min $input_hold [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$lane -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$lane -min $output_hold [get_ports {scan_out[*]}]

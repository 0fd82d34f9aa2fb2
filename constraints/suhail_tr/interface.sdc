# stream, sideband and scan ports against the mean arrival at the top's registers

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set sideband_outputs [get_ports {sb_rate_ack sb_lock[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {![info exists ::bare_inputs]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
lassign $input_budget input_min input_max
lassign $output_budget output_min output_max

set_input_delay {*}$outside -max $input_max [concat $stream_inputs $scan_inputs]
set_input_delay {*}$outside -min $input_min [concat $stream_inputs $scan_inputs]
set_output_delay {*}$outside -max $output_max [concat $stream_outputs $sideband_outputs $scan_outputs]
set_output_delay {*}$outside -min $output_min [concat $stream_outputs $sideband_outputs $scan_outputs]

# Port budgets

# Board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set tap_edge [at_mean_arrival tck]

# Channel input
set channel_inputs [get_ports {ch_tdata[*] ch_tuser[*] ch_tlast ch_tvalid}]
set_input_delay {*}$core_edge -max 325.0 $channel_inputs
set_input_delay {*}$core_edge -min 0.0 $channel_inputs
set_output_delay {*}$core_edge -max 410.0 [get_ports ch_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports ch_tready]

# Result output
set result_outputs [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_output_delay {*}$core_edge -max 410.0 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs
set_input_delay {*}$core_edge -max 410.0 [get_ports res_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_tready]

# Pass-through bus
set bus_inputs [get_ports {ant_in_data[*] ant_in_valid ant_in_side[*]}]
set bus_outputs [get_ports {ant_out_data[*] ant_out_valid ant_out_side[*]}]
set_input_delay {*}$core_edge -max 365.0 $bus_inputs
set_input_delay {*}$core_edge -min 0.0 $bus_inputs
set_output_delay {*}$core_edge -max 365.0 $bus_outputs
set_output_delay {*}$core_edge -min 0.0 $bus_outputs

# Core reset and test controls
set core_controls [get_ports {rst_n test_mode}]
set_input_delay {*}$core_edge -max 410.0 $core_controls
set_input_delay {*}$core_edge -min 0.0 $core_controls

# Scan ports
# The shift mode gives them 40% of its period, and the other modes the default budget.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$psu_mode eq "shift"} {
  set scan_budget [expr {0.4 * $clk_period}]
} else {
  set scan_budget 410.0
}
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# TAP
set tap_budget [expr {0.3 * 20000.0}]
set_input_delay {*}$tap_edge -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_edge -min 0.0 [get_ports {tdo tdo_en}]
set_input_delay {*}$tap_edge -max 410.0 [get_ports trst_n]
set_input_delay {*}$tap_edge -min 0.0 [get_ports trst_n]

# Decoder partition: grade, drivers and port budgets shared by both modes

set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
source constraints/bhs_grade.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Interface with the top: the top keeps 65% of the period for channel wiring, so each
# partition side gets 17.5% and the outside 82.5% (917 ps of 1111)
set interface_budget 917
# Every input comes from a top register through the channel, and the top holds each input
# 111 ps (10% of the period) past the mean clock edge at every corner, with hold buffers in
# its channel where the wires fall short. At 0, the input window did not close at SS: a
# register that met setup from its pin by 29 ps missed hold by 111 ps.
set interface_hold 111
set interface_inputs [get_ports {rst_n llr_valid llr_data[*] llr_last llr_tag[*] cfg_valid cfg_addr[*] cfg_data[*] rpt_credit}]
set interface_outputs [get_ports {llr_credit cfg_ready rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$outside -max $interface_budget $interface_inputs
set_input_delay {*}$outside -min $interface_hold $interface_inputs
set_output_delay {*}$outside -max $interface_budget $interface_outputs
set_output_delay {*}$outside -min 0 $interface_outputs

# Scan ports
set scan_budget [expr {0.3 * $clock_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

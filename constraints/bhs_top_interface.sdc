# Lengthwise-BHS top: grade, drivers and port budgets shared by both modes

set sram_masters {fakeram7_256x256 fakeram_256x64}
source constraints/bhs_grade.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set forwarded [at_mean_arrival s_axil_aclk]

# Soft data from the abutting channel sequencer
set soft_inputs [get_ports {s_axis_soft_tvalid s_axis_soft_tdata[*] s_axis_soft_tuser[*] s_axis_soft_tlast}]
set soft_outputs [get_ports s_axis_soft_tready]
set_input_delay {*}$outside -max 390 $soft_inputs
set_input_delay {*}$outside -min 0 $soft_inputs
set_output_delay {*}$outside -max 390 $soft_outputs
set_output_delay {*}$outside -min 0 $soft_outputs

# Block reports
set report_inputs [get_ports m_axis_rpt_tready]
set report_outputs [get_ports {m_axis_rpt_tvalid m_axis_rpt_tdata[*] m_axis_rpt_tlast}]
set_input_delay {*}$outside -max 555 $report_inputs
set_input_delay {*}$outside -min 0 $report_inputs
set_output_delay {*}$outside -max 555 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs

# AXI4-Lite, against the forwarded clock
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$forwarded -max 1000 $control_inputs
set_input_delay {*}$forwarded -min 0 $control_inputs
set_output_delay {*}$forwarded -max 1000 $control_outputs
set_output_delay {*}$forwarded -min 0 $control_outputs

# Resets are asynchronous at the pins and meet two-flop synchronizers on clk, so their
# wires are bounded to one period rather than timed to a clock edge. Their delay counts
# from the clock's edge, not from a register's arrival, since -ignore_clock_latency leaves
# a reference pin's latency (about 1 ns at the top) in the path.
set resets [get_ports {rst_n ctl_rst_n}]
set_input_delay -clock clk 0 $resets
set_max_delay -ignore_clock_latency $clock_period -from $resets
set_false_path -hold -from $resets

# Scan ports
set scan_budget [expr {0.3 * $clock_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

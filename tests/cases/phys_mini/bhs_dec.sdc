# Small partition, functional mode

set clock_period 1111
create_clock -name clk -period $clock_period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set sram_masters {}
source constraints/bhs_grade.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]
set data_inputs [get_ports {rst_n din[*] scan_in[*]}]
set_input_delay -clock clk -max 300 $data_inputs
set_input_delay -clock clk -min 300 $data_inputs
set_output_delay -clock clk -max 300 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]

create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock core_clk -max 588 [get_ports {scan_en load data_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_en load data_in[*]}]
set_output_delay -clock core_clk -max 588 [get_ports {data_out[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {data_out[*]}]

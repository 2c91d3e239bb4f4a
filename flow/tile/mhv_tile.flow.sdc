create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both modes in one: scan_en has no case analysis here, so that repair buffers its net and
# fixes hold on the shift paths. Sign-off reads the func and shift constraints instead.

# The views leave the drivers out, because write_timing_model would count the clock
# driver into every arc.
if {![info exists ::env(TILE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# load port and reset
set load_inputs [get_ports {rst_n load_valid load_first load_data[*]}]
set_input_delay {*}$outside -max 588 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs

# done port
set done_outputs [get_ports {done_valid done_hit done_t[*] done_u[*] done_v[*] done_tag[*]}]
set_output_delay {*}$outside -max 588 $done_outputs
set_output_delay {*}$outside -min 0 $done_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 588 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

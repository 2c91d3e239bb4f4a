create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM and register file models have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Both modes in one: scan_en has no case analysis here, so that repair buffers its net and
# fixes hold on the shift paths. Sign-off reads the func and shift constraints instead.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# candidate port
set_input_delay {*}$core -max 470 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -max 530 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# result port
set_output_delay {*}$core -max 530 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# fill port
set_input_delay {*}$core -max 640 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core -max 640 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# ahb-lite port
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports, half the period
# chains 0 to 34 run on the core clock and chain 35 on the fabric clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 588 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 588 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[35]}]

# scan enable
# The func constraints hold it at 0, and the shift constraints time it at the 10 ns shift
# period, so no path from it has to settle in one core period. Here it gets four, which
# keeps repair from building a one-period tree to every scan flop of the macro, and its
# hold check stays at the same edge for the shift paths.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
set_max_delay 4704 -from [get_ports scan_en] -to [get_clocks fabric_clk]

# asynchronous resets
# rst_n and hresetn enter only their two-flop synchronizers, so the wire to the first
# stage is bounded by one period of its clock instead of an input delay.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# core to fabric crossings
# the fabric side samples only synchronized handshake bits, the core reset state and
# held read data, so every path is bounded by one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# fabric to core crossings
# the core side samples only the synchronized request and the held address and write
# data, so every path is bounded by one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

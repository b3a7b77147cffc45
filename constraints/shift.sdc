set_units -time ps -capacitance fF

# clocks
# the tester drives both clock ports from one 100 MHz source while shifting,
# so clk and hclk are timed together and the lockup latch keeps its checks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every scan flop takes its scan input, and the tester holds both resets
# inactive while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n hrst_n}]

# ports
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have only a typical view, so they get twice the derate
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells
set_timing_derate -cell_check -early 1.10 $memory_cells
set_timing_derate -cell_check -late 1.10 $memory_cells

source /opt/signoff/sdc.tcl

# clk: scan chains
set clk_edge [at_mean_arrival clk]
set_input_delay {*}$clk_edge -max 3000 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# clk: functional ports and reset, held by the tester while shifting
set clk_inputs [get_ports -filter "direction == input" {seq_* pix_* cw_* rst_n}]
set clk_outputs [get_ports -filter "direction == output" {seq_* pix_* cw_* res_*}]
set_input_delay {*}$clk_edge -max 3000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 3000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# hclk: AHB-Lite and reset, held by the tester while shifting
set hclk_edge [at_mean_arrival hclk]
set hclk_inputs [get_ports -filter "direction == input" {ahb_* hrst_n}]
set hclk_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_edge -max 3000 $hclk_inputs
set_input_delay {*}$hclk_edge -min 0 $hclk_inputs
set_output_delay {*}$hclk_edge -max 3000 $hclk_outputs
set_output_delay {*}$hclk_edge -min 0 $hclk_outputs

# functional crossings: while shifting, scan_en selects each flop's scan
# input, so the D pins that sample the other clock's registers capture
# nothing; in function these paths are asynchronous and bounded by
# set_max_delay in the functional constraints. The scan links between the
# two clocks, through the lockup latch, keep their checks
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_settings.u_set_req_sync.meta*/D u_settings.u_stat_ack_sync.meta*/D u_settings.held_data*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ahb.u_set_ack_sync.meta*/D u_ahb.u_stat_req_sync.meta*/D u_ahb.copy_*/D}]

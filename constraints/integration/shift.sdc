set_units -time ps -capacitance fF

# each port delay is the budget counted from the clock of the register nearest
# the mean tree latency, so the latency is written in: a -max delay counts
# from that register's late latency and a -min delay from its early one.
# Measured in the shift mode at SS, with 5% early and late derate, on the
# routed database of run route_04 and the parasitics that make views extracts
# from it, so they hold for that layout only:
#   clk   u_write_skid.entry[1][66]$_DFFE_PP_/CLK, early 237.8 ps, late 276.7 ps
#   hclk  u_ahb.copy_conflicts[10]$_SDFFE_PP0P_/CLK, early 53.5 ps, late 64.8 ps
# the delays are for SS; at FF the registers nearest the mean have clk
# early 150.1 ps, late 173.4 ps and hclk early 32.7 ps, late 38.7 ps,
# and an analysis at FF must take its delays from these

# clocks
# the tester drives both clock ports from one 100 MHz source while shifting,
# so clk and hclk are timed together and the lockup latch keeps its checks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every scan flop takes its scan input, and the tester holds both resets
# inactive while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n hrst_n}]

# ports
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# memory derate
# the memories have only a typical view, so they carry a 10% derate inside
# the block; on-chip variation of the other cells is left to the analysis
# that reads this file (5% early and late at the block's sign-off)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# clk: scan chains, 3.0 ns
set_input_delay -clock clk -max 3276.7 [get_ports scan_in*]
set_input_delay -clock clk -min 237.8 [get_ports scan_in*]
set_output_delay -clock clk -max 2723.3 [get_ports scan_out*]
set_output_delay -clock clk -min -237.8 [get_ports scan_out*]

# clk: functional ports and reset, held by the tester while shifting
set_input_delay -clock clk -max 3276.7 [get_ports -filter "direction == input" {seq_* pix_* cw_* rst_n}]
set_input_delay -clock clk -min 237.8 [get_ports -filter "direction == input" {seq_* pix_* cw_* rst_n}]
set_output_delay -clock clk -max 2723.3 [get_ports -filter "direction == output" {seq_* pix_* cw_* res_*}]
set_output_delay -clock clk -min -237.8 [get_ports -filter "direction == output" {seq_* pix_* cw_* res_*}]

# hclk: AHB-Lite and reset, held by the tester while shifting
set_input_delay -clock hclk -max 3064.8 [get_ports -filter "direction == input" {ahb_* hrst_n}]
set_input_delay -clock hclk -min 53.5 [get_ports -filter "direction == input" {ahb_* hrst_n}]
set_output_delay -clock hclk -max 2935.2 [get_ports -filter "direction == output" ahb_*]
set_output_delay -clock hclk -min -53.5 [get_ports -filter "direction == output" ahb_*]

# functional crossings
# while shifting, scan_en selects each flop's scan input, so the D pins that
# sample the other clock's registers capture nothing; in function these paths
# are asynchronous and bounded by set_max_delay in the functional
# constraints. The scan links between the two clocks, through the lockup
# latch, keep their checks
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_settings.u_set_req_sync.meta*/D u_settings.u_stat_ack_sync.meta*/D u_settings.held_data*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ahb.u_set_ack_sync.meta*/D u_ahb.u_stat_req_sync.meta*/D u_ahb.copy_*/D}]

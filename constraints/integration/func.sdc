set_units -time ps -capacitance fF

# each port delay is the budget counted from the clock of the register nearest
# the mean tree latency, so the latency is written in: a -max delay counts
# from that register's late latency and a -min delay from its early one, and
# under set_max_delay an output delay is the bare budget. Measured in the
# functional mode at SS, with 5% early and late derate, on the routed
# database of run route_04 and the parasitics that make views extracts from
# it, so they hold for that layout only:
#   clk   g_lane[0].u_lane.u_y.g_hold[1].u_hold.g_slice[0].slice_q[0]$_DFF_P_/CLK, early 237.8 ps, late 283.9 ps
#   hclk  u_ahb.copy_conflicts[10]$_SDFFE_PP0P_/CLK, early 53.5 ps, late 64.8 ps
# the delays are for SS; at FF the registers nearest the mean have clk
# early 151.0 ps, late 178.9 ps and hclk early 32.7 ps, late 38.7 ps,
# and an analysis at FF must take its delays from these

# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# clk: sequencer, 310 ps
set_input_delay -clock clk -max 593.9 [get_ports -filter "direction == input" seq_*]
set_input_delay -clock clk -min 237.8 [get_ports -filter "direction == input" seq_*]
set_output_delay -clock clk -max 26.1 [get_ports -filter "direction == output" seq_*]
set_output_delay -clock clk -min -237.8 [get_ports -filter "direction == output" seq_*]

# clk: rasterizer, 445 ps
set_input_delay -clock clk -max 728.9 [get_ports -filter "direction == input" pix_*]
set_input_delay -clock clk -min 237.8 [get_ports -filter "direction == input" pix_*]
set_output_delay -clock clk -max 161.1 [get_ports -filter "direction == output" pix_*]
set_output_delay -clock clk -min -237.8 [get_ports -filter "direction == output" pix_*]

# clk: primitive setup, 490 ps
set_input_delay -clock clk -max 773.9 [get_ports -filter "direction == input" cw_*]
set_input_delay -clock clk -min 237.8 [get_ports -filter "direction == input" cw_*]
set_output_delay -clock clk -max 206.1 [get_ports -filter "direction == output" cw_*]
set_output_delay -clock clk -min -237.8 [get_ports -filter "direction == output" cw_*]

# clk: slot register write ports, 400 ps
set_output_delay -clock clk -max 116.1 [get_ports res_*]
set_output_delay -clock clk -min -237.8 [get_ports res_*]

# clk: compute reset
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asynchronous and enters a two-flop synchronizer, so only its delay
# to the first stage is bounded, within one period of clk
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk: scan ports, zero budget
set_input_delay -clock clk -max 283.9 [get_ports scan_in*]
set_input_delay -clock clk -min 237.8 [get_ports scan_in*]
set_output_delay -clock clk -max 0 [get_ports scan_out*]
set_output_delay -clock clk -min -237.8 [get_ports scan_out*]
# with scan_en low the chains carry no data, so a bound of one period keeps
# their ends timed; the tester's budget is held in the shift mode
set_max_delay 889 -from [get_ports scan_in*]
set_max_delay 889 -to [get_ports scan_out*]

# hclk: AHB-Lite, 1.0 ns
set_input_delay -clock hclk -max 1064.8 [get_ports -filter "direction == input" ahb_*]
set_input_delay -clock hclk -min 53.5 [get_ports -filter "direction == input" ahb_*]
set_output_delay -clock hclk -max 935.2 [get_ports -filter "direction == output" ahb_*]
set_output_delay -clock hclk -min -53.5 [get_ports -filter "direction == output" ahb_*]

# hclk: fabric reset
set_input_delay -clock hclk 0 [get_ports hrst_n]
# hrst_n is asynchronous and enters a two-flop synchronizer, so only its delay
# to the first stage is bounded, within one period of hclk
set_max_delay -ignore_clock_latency 2000 -from [get_ports hrst_n]
set_false_path -hold -from [get_ports hrst_n]

# between clk and hclk
# the clocks are asynchronous, and every crossing is a handshake whose request
# passes a synchronizer. The held transfer register must reach the other side
# within one clk period, so that it settles before the request does
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

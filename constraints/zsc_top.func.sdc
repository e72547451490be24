# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_en is 0 in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# quad pipes
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" quad_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" quad_*]
set_output_delay {*}$core -max 450 [get_ports quad_ready*]
set_output_delay {*}$core -min 0 [get_ports quad_ready*]

# results
set_output_delay {*}$core -max 450 [get_ports result_*]
set_output_delay {*}$core -min 0 [get_ports result_*]

# L2 link
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" l2_*]

# AHB-Lite slave
set_input_delay {*}$fabric -max 900 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 900 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# scan, chains 0 to 10 on clk and chain 11 on hclk
set fabric_chain_in [get_ports {scan_in[11]}]
set fabric_chain_out [get_ports {scan_out[11]}]
set core_chain_in [delete_from_list [get_ports {scan_en scan_in*}] $fabric_chain_in]
set core_chain_out [delete_from_list [get_ports scan_out*] $fabric_chain_out]
set_input_delay {*}$core -max 500 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 500 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$fabric -max 500 $fabric_chain_in
set_input_delay {*}$fabric -min 0 $fabric_chain_in
set_output_delay {*}$fabric -max 500 $fabric_chain_out
set_output_delay {*}$fabric -min 0 $fabric_chain_out

# With scan_en at 0 no scan flop takes its scan input, so the functional
# clk never captures what a core chain's scan_in carries: the equivalence
# check of each level, run with scan_en held at 0 against the RTL, which
# reads no scan_in, proves it. A scan_out carries data only while scan_en
# is 1 (Interface specification, section Modes), where the shift mode times
# it. Both keep their hold checks, and the fabric chain stays timed.
set_false_path -setup -from [delete_from_list $core_chain_in [get_ports scan_en]]
set_false_path -setup -to $core_chain_out

# resets
# rst_n and hreset_n are asserted asynchronously and released through the reset
# synchronizers of every level, so they are bounded as crossings, within the functional clk
# period in both modes, and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hreset_n}]
set_false_path -hold -from [get_ports {rst_n hreset_n}]

# register bridge
# The request, the acknowledge and the core's reset state cross to the other clock through
# two-stage synchronizers, so the path into each first stage is bounded as a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_bridge.req_q*] -to [get_cells u_reg_bridge.u_req_sync.stage1*]
set_false_path -hold -from [get_cells u_reg_bridge.req_q*] -to [get_cells u_reg_bridge.u_req_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_bridge.ack_q*] -to [get_cells u_reg_bridge.u_ack_sync.stage1*]
set_false_path -hold -from [get_cells u_reg_bridge.ack_q*] -to [get_cells u_reg_bridge.u_ack_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_core_reset.stage2*] -to [get_cells u_reg_bridge.u_alive_sync.stage1*]
set_false_path -hold -from [get_cells u_core_reset.stage2*] -to [get_cells u_reg_bridge.u_alive_sync.stage1*]

# Address, write data and direction stay still while the request is up, and the read data
# while the acknowledge is up, so their paths into the other clock are bounded the same way.
set request_held [get_cells {u_reg_bridge.write_q* u_reg_bridge.addr_q* u_reg_bridge.wdata_q*}]
set_max_delay 1000 -ignore_clock_latency -from $request_held -to [get_clocks clk]
set_false_path -hold -from $request_held -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_bridge.rdata_q*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_reg_bridge.rdata_q*] -to [get_clocks hclk]

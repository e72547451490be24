# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# partition ports, 60% of the period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# quads from the crossbar
set_input_delay {*}$outside -max 600 [get_ports -filter "direction == input" xq_*]
set_output_delay {*}$outside -max 600 [get_ports xq_credit]

# results
set_output_delay {*}$outside -max 600 [get_ports res_*]

# fill requests and fill bus
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" frq_*]
set_input_delay {*}$outside -max 600 [get_ports frq_credit]
set_input_delay {*}$outside -max 600 [get_ports fill_*]

# writeback bus
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" wb_*]
set_input_delay {*}$outside -max 600 [get_ports {wb_grant wb_ack}]

# pairing scoreboard
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" sb_*]
set_input_delay {*}$outside -max 600 [get_ports -filter "direction == input" sb_*]

# configuration and events
set_input_delay {*}$outside -max 600 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$outside -max 600 [get_ports cfg_busy]
set_output_delay {*}$outside -max 600 [get_ports evt_*]

# scan
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]

# hold: data may change at the clock edge
set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n is asserted asynchronously and released through the reset synchronizer, so it is
# bounded as a crossing, within the functional period in both modes, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

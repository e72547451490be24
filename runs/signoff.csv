name,figure,value
zsc_bank,bench_bank_quads_per_cycle,1
zsc_bank,bench_hit_latency_cycles,8
zsc_bank,bench_shared_bank_quads_per_cycle,1
zsc_bank,cell_area_um2,5485.58
zsc_bank,core_area_um2,17015
zsc_bank,die_area_um2,17323
zsc_bank,excepted_endpoints,8
zsc_bank,exceptions,6
zsc_bank,hold_slack_ns,0.011779
zsc_bank,max_delays_ns,1
zsc_bank,period_ns,1
zsc_bank,power_mw,32.2102
zsc_bank,setup_slack_ns,0.029057
zsc_bank,synth_cells,32245
zsc_bank,timed_endpoints,29480
zsc_bank,wire_length_um,318978
zsc_codec,bench_bank_quads_per_cycle,1
zsc_codec,bench_hit_latency_cycles,8
zsc_codec,bench_shared_bank_quads_per_cycle,1
zsc_codec,cell_area_um2,6529.62
zsc_codec,core_area_um2,22754.1
zsc_codec,die_area_um2,23120
zsc_codec,excepted_endpoints,8
zsc_codec,exceptions,6
zsc_codec,hold_slack_ns,0.009579
zsc_codec,max_delays_ns,1
zsc_codec,period_ns,1
zsc_codec,power_mw,33.1024
zsc_codec,setup_slack_ns,0.048675
zsc_codec,synth_cells,34664
zsc_codec,timed_endpoints,37690
zsc_codec,wire_length_um,427391
zsc_top,bench_bank_quads_per_cycle,1
zsc_top,bench_hit_latency_cycles,8
zsc_top,bench_shared_bank_quads_per_cycle,1
zsc_top,cell_area_um2,5826.02
zsc_top,core_area_um2,126150
zsc_top,die_area_um2,127177
zsc_top,excepted_endpoints,3542
zsc_top,exceptions,28
zsc_top,hold_slack_ns,0.010419
zsc_top,max_delays_ns,1
zsc_top,period_ns,1
zsc_top,power_mw,175.552
zsc_top,setup_slack_ns,0.015812
zsc_top,synth_cells,23543
zsc_top,timed_endpoints,31274
zsc_top,wire_length_um,1.07491e+06
zsc_top-eco1,bench_bank_quads_per_cycle,1
zsc_top-eco1,bench_hit_latency_cycles,8
zsc_top-eco1,bench_shared_bank_quads_per_cycle,1
zsc_top-eco1,cell_area_um2,5828.56
zsc_top-eco1,core_area_um2,126150
zsc_top-eco1,die_area_um2,127177
zsc_top-eco1,eco_cells_added_or_moved,29
zsc_top-eco1,excepted_endpoints,3542
zsc_top-eco1,exceptions,28
zsc_top-eco1,hold_slack_ns,0.010419
zsc_top-eco1,max_delays_ns,1
zsc_top-eco1,period_ns,1
zsc_top-eco1,power_mw,175.555
zsc_top-eco1,setup_slack_ns,0.01582
zsc_top-eco1,synth_cells,23208
zsc_top-eco1,timed_endpoints,31274
zsc_top-eco1,wire_length_um,1.07498e+06
zsc_top-eco2,bench_bank_quads_per_cycle,1
zsc_top-eco2,bench_hit_latency_cycles,8
zsc_top-eco2,bench_shared_bank_quads_per_cycle,1
zsc_top-eco2,cell_area_um2,5843.31
zsc_top-eco2,core_area_um2,126150
zsc_top-eco2,die_area_um2,127177
zsc_top-eco2,eco_cells_added_or_moved,100
zsc_top-eco2,excepted_endpoints,3558
zsc_top-eco2,exceptions,28
zsc_top-eco2,hold_slack_ns,0.010419
zsc_top-eco2,max_delays_ns,1
zsc_top-eco2,period_ns,1
zsc_top-eco2,power_mw,175.567
zsc_top-eco2,setup_slack_ns,0.015333
zsc_top-eco2,synth_cells,23437
zsc_top-eco2,timed_endpoints,31290
zsc_top-eco2,wire_length_um,1.08149e+06

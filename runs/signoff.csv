name,figure,value
omolon_tpr,bench_egress_gbps,563.26
omolon_tpr,bench_mixed_beats_per_cycle,0.958
omolon_tpr,bench_mixed_tready_low_cycles,15
omolon_tpr,bench_workload_end_ns,31939.5
omolon_tpr,bench_workload_start_ns,5109.5
omolon_tpr,cell_area_um2,25692.9
omolon_tpr,core_area_um2,65960.4
omolon_tpr,die_area_um2,68259.6
omolon_tpr,die_aspect,1.5875
omolon_tpr,excepted_endpoints,0
omolon_tpr,exceptions,4
omolon_tpr,hold_slack_ns,-0.094413
omolon_tpr,period_ns,0.909
omolon_tpr,power_mw,178.499
omolon_tpr,setup_slack_ns,-0.403749
omolon_tpr,synth_cells,116320
omolon_tpr,timed_endpoints,136139
omolon_tpr,wire_length_um,2.42256e+06

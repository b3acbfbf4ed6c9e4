name,figure,value
omolon_tpr,bench_egress_gbps,563.26
omolon_tpr,bench_workload_end_ns,31939.5
omolon_tpr,bench_workload_start_ns,5109.5
omolon_tpr,cell_area_um2,21083.9
omolon_tpr,core_area_um2,65960.4
omolon_tpr,die_area_um2,68259.6
omolon_tpr,excepted_endpoints,0
omolon_tpr,exceptions,4
omolon_tpr,hold_slack_ns,-0.049617
omolon_tpr,period_ns,0.909
omolon_tpr,power_mw,167.592
omolon_tpr,setup_slack_ns,-0.425366
omolon_tpr,synth_cells,104813
omolon_tpr,timed_endpoints,107302
omolon_tpr,wire_length_um,1.67704e+06

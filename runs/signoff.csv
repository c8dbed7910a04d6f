name,figure,value
cfu_tile,bench_groups_per_cycle,1
cfu_tile,bench_latency_cycles,8
cfu_tile,bench_workload_end_ns,1974
cfu_tile,bench_workload_start_ns,74
cfu_tile,cell_area_um2,5920.8
cfu_tile,core_area_um2,10017
cfu_tile,die_area_um2,10531
cfu_tile,excepted_endpoints,0
cfu_tile,exceptions,1
cfu_tile,hold_slack_ns,-0.003798
cfu_tile,period_ns,1
cfu_tile,power_mw,32.242
cfu_tile,setup_slack_ns,-0.029176
cfu_tile,synth_cells,41478
cfu_tile,timed_endpoints,18296
cfu_tile,wire_length_um,4.6259e+05

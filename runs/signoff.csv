name,figure,value
cfu_tile,bench_groups_per_cycle,1
cfu_tile,bench_latency_cycles,7
cfu_tile,bench_workload_end_ns,1974
cfu_tile,bench_workload_start_ns,74
cfu_tile,cell_area_um2,6023.49
cfu_tile,core_area_um2,10018.4
cfu_tile,die_area_um2,10520.9
cfu_tile,excepted_endpoints,0
cfu_tile,exceptions,1
cfu_tile,hold_slack_ns,0.003872
cfu_tile,period_ns,1
cfu_tile,power_mw,31.0947
cfu_tile,setup_slack_ns,-0.25279
cfu_tile,synth_cells,41966
cfu_tile,timed_endpoints,16981
cfu_tile,wire_length_um,457987

name,figure,value
handloom,bench_header_bytes_per_cycle,3
handloom,cell_area_um2,19397
handloom,core_area_um2,42395.7
handloom,die_area_um2,44231.6
handloom,excepted_endpoints,946
handloom,exceptions,11
handloom,hold_slack_ns,0.005027
handloom,max_delays_ns,0.943
handloom,period_ns,0.943
handloom,power_mw,54.2479
handloom,setup_slack_ns,0.027163
handloom,synth_cells,68584
handloom,timed_endpoints,117492
handloom,wire_length_um,783375
handloom_eco,bench_header_bytes_per_cycle,3
handloom_eco,cell_area_um2,19434.1
handloom_eco,cells_moved_pct,0.00317614
handloom_eco,cells_net_added,422
handloom_eco,core_area_um2,42395.7
handloom_eco,die_area_um2,44231.6
handloom_eco,excepted_endpoints,946
handloom_eco,exceptions,11
handloom_eco,hold_slack_ns,0.004295
handloom_eco,max_delays_ns,0.943
handloom_eco,period_ns,0.943
handloom_eco,power_mw,54.3621
handloom_eco,setup_slack_ns,-0.2961
handloom_eco,synth_cells,68700
handloom_eco,timed_endpoints,117492
handloom_eco,wire_length_um,831472

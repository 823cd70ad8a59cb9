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
handloom_eco,cell_area_um2,19436.5
handloom_eco,cells_moved_pct,0.0373386
handloom_eco,cells_net_added,358
handloom_eco,core_area_um2,42395.7
handloom_eco,die_area_um2,44231.6
handloom_eco,excepted_endpoints,946
handloom_eco,exceptions,11
handloom_eco,hold_slack_ns,0.005127
handloom_eco,max_delays_ns,0.943
handloom_eco,period_ns,0.943
handloom_eco,power_mw,54.3528
handloom_eco,setup_slack_ns,0.010961
handloom_eco,synth_cells,68700
handloom_eco,timed_endpoints,117492
handloom_eco,wire_length_um,828852

name,figure,value
handloom,bench_header_bytes_per_cycle,3
handloom,bench_header_bytes_per_cycle_32,3
handloom,bench_header_bytes_per_cycle_64,3
handloom,cell_area_um2,20354.5
handloom,core_area_um2,42395.7
handloom,die_area_um2,44231.6
handloom,excepted_endpoints,940
handloom,exceptions,11
handloom,hold_slack_ns,0.005164
handloom,max_delays_ns,0.943
handloom,period_ns,0.943
handloom,power_mw,56.5056
handloom,setup_slack_ns,0.009745
handloom,synth_cells,75966
handloom,timed_endpoints,127684
handloom,wire_length_um,923554
handloom_eco,bench_header_bytes_per_cycle,3
handloom_eco,bench_header_bytes_per_cycle_32,3
handloom_eco,bench_header_bytes_per_cycle_64,3
handloom_eco,cell_area_um2,20394.3
handloom_eco,cells_added_gross,1485
handloom_eco,cells_moved_pct,0.0199912
handloom_eco,cells_net_added,259
handloom_eco,cells_removed_gross,1226
handloom_eco,core_area_um2,42395.7
handloom_eco,die_area_um2,44231.6
handloom_eco,excepted_endpoints,940
handloom_eco,exceptions,11
handloom_eco,hold_slack_ns,0.006169
handloom_eco,max_delays_ns,0.943
handloom_eco,period_ns,0.943
handloom_eco,power_mw,56.6124
handloom_eco,setup_slack_ns,-0.023565
handloom_eco,synth_cells,76062
handloom_eco,timed_endpoints,127684
handloom_eco,wire_length_um,963479

name,figure,value
handloom,bench_header_bytes_per_cycle,3
handloom,cell_area_um2,17448.8
handloom,core_area_um2,42878.7
handloom,die_area_um2,44722.3
handloom,excepted_endpoints,946
handloom,exceptions,11
handloom,hold_slack_ns,-0.071282
handloom,max_delays_ns,0.943
handloom,period_ns,0.943
handloom,power_mw,77.1756
handloom,setup_slack_ns,-0.180572
handloom,synth_cells,68808
handloom,timed_endpoints,117400
handloom,wire_length_um,860006

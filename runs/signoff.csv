name,figure,value
handloom,bench_header_bytes_per_cycle,3
handloom,cell_area_um2,19354.5
handloom,core_area_um2,42395.7
handloom,die_area_um2,44231.6
handloom,excepted_endpoints,946
handloom,exceptions,11
handloom,hold_slack_ns,-0.047526
handloom,max_delays_ns,0.943
handloom,period_ns,0.943
handloom,power_mw,54.2447
handloom,setup_slack_ns,0.001952
handloom,synth_cells,68584
handloom,timed_endpoints,117492
handloom,wire_length_um,788534

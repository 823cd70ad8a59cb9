name,figure,value
handloom,bench_header_bytes_per_cycle,3
handloom,cell_area_um2,17646.3
handloom,core_area_um2,42395.7
handloom,die_area_um2,44231.6
handloom,excepted_endpoints,946
handloom,exceptions,11
handloom,hold_slack_ns,-0.046703
handloom,max_delays_ns,0.943
handloom,period_ns,0.943
handloom,power_mw,53.9359
handloom,setup_slack_ns,0.006969
handloom,synth_cells,68584
handloom,timed_endpoints,117490
handloom,wire_length_um,756653

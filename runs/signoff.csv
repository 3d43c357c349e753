name,figure,value
galago_ivtc,bench_idle_end_ns,8.31359e+06
galago_ivtc,bench_idle_start_ns,8.06658e+06
galago_ivtc,bench_line_cycles,1920
galago_ivtc,bench_load_end_ns,8.06595e+06
galago_ivtc,bench_load_start_ns,3863.7
galago_ivtc,bench_map_latency_cycles,387
galago_ivtc,cell_area_um2,367970
galago_ivtc,core_area_um2,4.87939e+06
galago_ivtc,die_area_um2,4.99494e+06
galago_ivtc,excepted_endpoints,1344
galago_ivtc,exceptions,16
galago_ivtc,hold_slack_ns,0.124123
galago_ivtc,max_delays_ns,12.35
galago_ivtc,period_ns,12.35
galago_ivtc,power_mw,81.9544
galago_ivtc,setup_slack_ns,0.388852
galago_ivtc,synth_cells,41750
galago_ivtc,timed_endpoints,20785
galago_ivtc,wire_length_um,1.55137e+06

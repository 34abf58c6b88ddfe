name,figure,value
tdp_top,bench_cell_cycles,12288
tdp_top,bench_peak_end_ns,6.58985e+06
tdp_top,bench_peak_start_ns,6.57279e+06
tdp_top,cell_area_um2,1.22699e+06
tdp_top,core_area_um2,4.25958e+06
tdp_top,die_area_um2,4.49741e+06
tdp_top,excepted_endpoints,0
tdp_top,exceptions,1
tdp_top,hold_slack_ns,0.042164
tdp_top,period_ns,8.333
tdp_top,power_mw,124.709
tdp_top,setup_slack_ns,0.103045
tdp_top,synth_cells,47755
tdp_top,timed_endpoints,33973
tdp_top,wire_length_um,5.1642e+06

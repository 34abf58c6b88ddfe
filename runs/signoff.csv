name,figure,value
tdp_top,bench_cell_cycles,12288
tdp_top,bench_peak_end_ns,36470
tdp_top,bench_peak_start_ns,19411
tdp_top,cell_area_um2,1.18704e+06
tdp_top,core_area_um2,4.25958e+06
tdp_top,die_area_um2,4.49741e+06
tdp_top,excepted_endpoints,0
tdp_top,exceptions,2
tdp_top,hold_slack_ns,0.040176
tdp_top,period_ns,8.333
tdp_top,power_mw,118.092
tdp_top,setup_slack_ns,0.069688
tdp_top,synth_cells,47664
tdp_top,timed_endpoints,26446
tdp_top,wire_length_um,4.85923e+06

name,figure,value
tdp_top,cell_area_um2,1.25621e+06
tdp_top,core_area_um2,4.25958e+06
tdp_top,die_area_um2,4.49741e+06
tdp_top,hold_slack_ns,0.058374
tdp_top,period_ns,8.333
tdp_top,power_mw,127.012
tdp_top,setup_slack_ns,-8.1712
tdp_top,synth_cells,52654

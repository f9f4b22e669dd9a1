name,figure,value
drx_line,cell_area_um2,379413
drx_line,core_area_um2,1.1144e+06
drx_line,die_area_um2,1.1275e+06
drx_line,excepted_endpoints,146
drx_line,exceptions,20
drx_line,hold_slack_ns,0.056849
drx_line,max_delays_ns,6
drx_line,period_ns,8
drx_line,power_mw,25.7233
drx_line,setup_slack_ns,0.276155
drx_line,synth_cells,21071
drx_line,timed_endpoints,13210
drx_line,wire_length_um,1.47116e+06
drx_top,bench_symbol_cycles,16494
drx_top,cell_area_um2,1.08982e+06
drx_top,core_area_um2,3.2657e+06
drx_top,die_area_um2,8.02264e+06
drx_top,excepted_endpoints,382
drx_top,exceptions,20
drx_top,hold_slack_ns,0.125567
drx_top,max_delays_ns,6
drx_top,period_ns,8
drx_top,power_mw,157.921
drx_top,setup_slack_ns,0.002476
drx_top,synth_cells,59170
drx_top,timed_endpoints,34033
drx_top,wire_length_um,7.27739e+06

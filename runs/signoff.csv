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

name,figure,value
drx_line,cell_area_um2,384700
drx_line,core_area_um2,1.08805e+06
drx_line,die_area_um2,1.10086e+06
drx_line,excepted_endpoints,146
drx_line,exceptions,20
drx_line,hold_slack_ns,0.065043
drx_line,max_delays_ns,6
drx_line,period_ns,8
drx_line,power_mw,25.4931
drx_line,setup_slack_ns,0.237151
drx_line,synth_cells,21071
drx_line,timed_endpoints,13210
drx_line,wire_length_um,1.51588e+06
drx_top,bench_symbol_cycles,16494
drx_top,cell_area_um2,970064
drx_top,core_area_um2,3.18868e+06
drx_top,die_area_um2,7.83692e+06
drx_top,excepted_endpoints,382
drx_top,exceptions,20
drx_top,hold_slack_ns,0.132411
drx_top,max_delays_ns,6
drx_top,period_ns,8
drx_top,power_mw,158.214
drx_top,setup_slack_ns,0.153967
drx_top,synth_cells,49147
drx_top,timed_endpoints,31355
drx_top,wire_length_um,7.24206e+06

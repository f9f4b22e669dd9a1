name,figure,value
drx_line,cell_area_um2,385649
drx_line,core_area_um2,1.08805e+06
drx_line,die_area_um2,1.10086e+06
drx_line,excepted_endpoints,146
drx_line,exceptions,20
drx_line,hold_slack_ns,0.063784
drx_line,max_delays_ns,6
drx_line,period_ns,8
drx_line,power_mw,25.6694
drx_line,setup_slack_ns,0.226809
drx_line,synth_cells,21071
drx_line,timed_endpoints,13210
drx_line,wire_length_um,1.49012e+06
drx_top,bench_symbol_cycles,16494
drx_top,cell_area_um2,985771
drx_top,core_area_um2,3.2503e+06
drx_top,die_area_um2,7.89883e+06
drx_top,excepted_endpoints,386
drx_top,exceptions,20
drx_top,hold_slack_ns,0.119891
drx_top,max_delays_ns,6
drx_top,period_ns,8
drx_top,power_mw,160.552
drx_top,setup_slack_ns,0.187486
drx_top,synth_cells,48969
drx_top,timed_endpoints,31357
drx_top,wire_length_um,7.43681e+06
drx_top_eco,bench_symbol_cycles,16494
drx_top_eco,cell_area_um2,990270
drx_top_eco,core_area_um2,3.2503e+06
drx_top_eco,die_area_um2,7.89883e+06
drx_top_eco,excepted_endpoints,386
drx_top_eco,exceptions,20
drx_top_eco,hold_slack_ns,0.119884
drx_top_eco,max_delays_ns,6
drx_top_eco,period_ns,8
drx_top_eco,power_mw,160.863
drx_top_eco,setup_slack_ns,0.165963
drx_top_eco,synth_cells,49374
drx_top_eco,timed_endpoints,31517
drx_top_eco,wire_length_um,7.47309e+06
drx_top_eco2,bench_symbol_cycles,16494
drx_top_eco2,cell_area_um2,991031
drx_top_eco2,core_area_um2,3.2503e+06
drx_top_eco2,die_area_um2,7.89883e+06
drx_top_eco2,excepted_endpoints,390
drx_top_eco2,exceptions,22
drx_top_eco2,hold_slack_ns,0.119884
drx_top_eco2,max_delays_ns,6
drx_top_eco2,period_ns,8
drx_top_eco2,power_mw,160.894
drx_top_eco2,setup_slack_ns,0.165963
drx_top_eco2,synth_cells,49333
drx_top_eco2,timed_endpoints,31537
drx_top_eco2,wire_length_um,7.48022e+06

name,figure,value
branch,bench_cycles_per_symbol,2
branch,cell_area_um2,252637
branch,core_area_um2,665350
branch,die_area_um2,684129
branch,excepted_endpoints,0
branch,exceptions,2
branch,hold_slack_ns,0.057911
branch,period_ns,7.272
branch,power_mw,23.4185
branch,setup_slack_ns,0.357895
branch,synth_cells,16990
branch,timed_endpoints,5588
branch,wire_length_um,773904

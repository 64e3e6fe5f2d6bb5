name,figure,value
branch,cell_area_um2,254822
branch,core_area_um2,665350
branch,die_area_um2,684129
branch,excepted_endpoints,0
branch,exceptions,2
branch,hold_slack_ns,0.064393
branch,period_ns,7.272
branch,power_mw,24.7556
branch,setup_slack_ns,0.335982
branch,synth_cells,16990
branch,timed_endpoints,5588
branch,wire_length_um,777462
branch_eco,cell_area_um2,283576
branch_eco,core_area_um2,665350
branch_eco,die_area_um2,684129
branch_eco,excepted_endpoints,0
branch_eco,exceptions,2
branch_eco,hold_slack_ns,0.064434
branch_eco,period_ns,7.272
branch_eco,power_mw,25.3359
branch_eco,setup_slack_ns,0.149345
branch_eco,synth_cells,18620
branch_eco,timed_endpoints,5606
branch_eco,wire_length_um,880584
combiner,bench_cycles_per_symbol,2
combiner,cell_area_um2,415755
combiner,core_area_um2,711726
combiner,die_area_um2,3.77196e+06
combiner,excepted_endpoints,110
combiner,exceptions,6
combiner,hold_slack_ns,0.078321
combiner,max_delays_ns,61.816
combiner,period_ns,7.272
combiner,power_mw,122.201
combiner,setup_slack_ns,0.720921
combiner,synth_cells,27008
combiner,timed_endpoints,10064
combiner,wire_length_um,1.61034e+06
combiner_eco,bench_cycles_per_symbol,2
combiner_eco,cell_area_um2,415755
combiner_eco,core_area_um2,711726
combiner_eco,die_area_um2,3.77196e+06
combiner_eco,excepted_endpoints,110
combiner_eco,exceptions,6
combiner_eco,hold_slack_ns,0.078321
combiner_eco,max_delays_ns,61.816
combiner_eco,period_ns,7.272
combiner_eco,power_mw,124.524
combiner_eco,setup_slack_ns,0.720921
combiner_eco,synth_cells,27008
combiner_eco,timed_endpoints,10064
combiner_eco,wire_length_um,1.61034e+06

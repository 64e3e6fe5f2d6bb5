name,figure,value
branch,cell_area_um2,254491
branch,core_area_um2,665350
branch,die_area_um2,684129
branch,excepted_endpoints,0
branch,exceptions,2
branch,hold_slack_ns,0.094898
branch,period_ns,7.272
branch,power_mw,20.8727
branch,setup_slack_ns,0.297002
branch,synth_cells,16924
branch,timed_endpoints,5592
branch,wire_length_um,793715
branch_eco,cell_area_um2,280824
branch_eco,core_area_um2,665350
branch_eco,die_area_um2,684129
branch_eco,excepted_endpoints,0
branch_eco,exceptions,2
branch_eco,hold_slack_ns,0.094775
branch_eco,period_ns,7.272
branch_eco,power_mw,21.5064
branch_eco,setup_slack_ns,0.175056
branch_eco,synth_cells,18601
branch_eco,timed_endpoints,5610
branch_eco,wire_length_um,897336
combiner,bench_cycles_per_symbol,2
combiner,cell_area_um2,410742
combiner,core_area_um2,711726
combiner,die_area_um2,3.77196e+06
combiner,excepted_endpoints,110
combiner,exceptions,6
combiner,hold_slack_ns,0.087476
combiner,max_delays_ns,61.816
combiner,period_ns,7.272
combiner,power_mw,106.696
combiner,setup_slack_ns,0.542755
combiner,synth_cells,26986
combiner,timed_endpoints,10064
combiner,wire_length_um,1.61907e+06
combiner_eco,bench_cycles_per_symbol,2
combiner_eco,cell_area_um2,410742
combiner_eco,core_area_um2,711726
combiner_eco,die_area_um2,3.77196e+06
combiner_eco,excepted_endpoints,110
combiner_eco,exceptions,6
combiner_eco,hold_slack_ns,0.087476
combiner_eco,max_delays_ns,61.816
combiner_eco,period_ns,7.272
combiner_eco,power_mw,109.231
combiner_eco,setup_slack_ns,0.542755
combiner_eco,synth_cells,26986
combiner_eco,timed_endpoints,10064
combiner_eco,wire_length_um,1.61907e+06

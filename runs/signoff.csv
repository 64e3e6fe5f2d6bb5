name,figure,value
branch,cell_area_um2,260116
branch,core_area_um2,665350
branch,die_area_um2,684129
branch,excepted_endpoints,0
branch,exceptions,2
branch,hold_slack_ns,0.063778
branch,period_ns,7.272
branch,power_mw,20.7692
branch,setup_slack_ns,0.353093
branch,synth_cells,16924
branch,timed_endpoints,5592
branch,wire_length_um,799896
branch_150,cell_area_um2,291340
branch_150,core_area_um2,703169
branch_150,die_area_um2,722470
branch_150,excepted_endpoints,0
branch_150,exceptions,2
branch_150,hold_slack_ns,0.073001
branch_150,period_ns,6.666
branch_150,power_mw,23.8003
branch_150,setup_slack_ns,0.426884
branch_150,synth_cells,19069
branch_150,timed_endpoints,5614
branch_150,wire_length_um,915956
branch_eco,cell_area_um2,287943
branch_eco,core_area_um2,665350
branch_eco,die_area_um2,684129
branch_eco,excepted_endpoints,0
branch_eco,exceptions,2
branch_eco,hold_slack_ns,0.063415
branch_eco,period_ns,7.272
branch_eco,power_mw,21.4348
branch_eco,setup_slack_ns,0.276107
branch_eco,synth_cells,18601
branch_eco,timed_endpoints,5610
branch_eco,wire_length_um,898940
branch_meco,cell_area_um2,287943
branch_meco,core_area_um2,665350
branch_meco,die_area_um2,684129
branch_meco,excepted_endpoints,0
branch_meco,exceptions,2
branch_meco,hold_slack_ns,0.063415
branch_meco,period_ns,7.272
branch_meco,power_mw,21.4632
branch_meco,setup_slack_ns,0.305831
branch_meco,synth_cells,18646
branch_meco,timed_endpoints,5614
branch_meco,wire_length_um,902908
combiner,bench_cycles_per_symbol,2
combiner,cell_area_um2,419703
combiner,core_area_um2,711726
combiner,die_area_um2,3.77196e+06
combiner,excepted_endpoints,118
combiner,exceptions,4
combiner,hold_slack_ns,0.110455
combiner,max_delays_ns,47.272
combiner,period_ns,7.272
combiner,power_mw,105.953
combiner,setup_slack_ns,0.512101
combiner,synth_cells,27173
combiner,timed_endpoints,10068
combiner,wire_length_um,1.57879e+06
combiner_150,bench_cycles_per_symbol,2
combiner_150,cell_area_um2,429347
combiner_150,core_area_um2,714612
combiner_150,die_area_um2,3.91653e+06
combiner_150,excepted_endpoints,118
combiner_150,exceptions,4
combiner_150,hold_slack_ns,0.072773
combiner_150,max_delays_ns,46.666
combiner_150,period_ns,6.666
combiner_150,power_mw,120.719
combiner_150,setup_slack_ns,0.547885
combiner_150,synth_cells,27354
combiner_150,timed_endpoints,10068
combiner_150,wire_length_um,1.60358e+06
combiner_eco,bench_cycles_per_symbol,2
combiner_eco,cell_area_um2,419703
combiner_eco,core_area_um2,711726
combiner_eco,die_area_um2,3.77196e+06
combiner_eco,excepted_endpoints,118
combiner_eco,exceptions,4
combiner_eco,hold_slack_ns,0.110455
combiner_eco,max_delays_ns,47.272
combiner_eco,period_ns,7.272
combiner_eco,power_mw,108.622
combiner_eco,setup_slack_ns,0.512101
combiner_eco,synth_cells,27173
combiner_eco,timed_endpoints,10068
combiner_eco,wire_length_um,1.57879e+06
combiner_meco,bench_cycles_per_symbol,2
combiner_meco,cell_area_um2,419703
combiner_meco,core_area_um2,711726
combiner_meco,die_area_um2,3.77196e+06
combiner_meco,excepted_endpoints,118
combiner_meco,exceptions,4
combiner_meco,hold_slack_ns,0.110455
combiner_meco,max_delays_ns,47.272
combiner_meco,period_ns,7.272
combiner_meco,power_mw,108.736
combiner_meco,setup_slack_ns,0.512101
combiner_meco,synth_cells,27173
combiner_meco,timed_endpoints,10068
combiner_meco,wire_length_um,1.57879e+06

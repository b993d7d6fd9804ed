name,figure,value
harmonium,bench_tree_cycles,4.74
harmonium,cell_area_um2,1.91057e+06
harmonium,core_area_um2,6.18522e+06
harmonium,die_area_um2,6.29613e+06
harmonium,excepted_endpoints,164
harmonium,exceptions,10
harmonium,hold_slack_ns,0.062988
harmonium,max_delays_ns,8.695
harmonium,period_ns,8.695
harmonium,power_mw,106.336
harmonium,setup_slack_ns,0.292108
harmonium,synth_cells,123609
harmonium,timed_endpoints,89602
harmonium,wire_length_um,7.1516e+06

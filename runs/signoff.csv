name,figure,value
malambo,bench_search_cycles,27662
malambo,cell_area_um2,905182
malambo,core_area_um2,5.68665e+06
malambo,die_area_um2,9.58522e+06
malambo,excepted_endpoints,2408
malambo,exceptions,11
malambo,hold_slack_ns,0.026007
malambo,max_delays_ns,51.111
malambo,period_ns,11.111
malambo,power_mw,13.3784
malambo,setup_slack_ns,0.155073
malambo,synth_cells,40134
malambo,timed_endpoints,36485
malambo,wire_length_um,3.80094e+06
malambo_eco,bench_search_cycles,27662
malambo_eco,cell_area_um2,909243
malambo_eco,core_area_um2,5.68665e+06
malambo_eco,die_area_um2,9.58522e+06
malambo_eco,excepted_endpoints,2904
malambo_eco,exceptions,13
malambo_eco,hold_slack_ns,0.024726
malambo_eco,max_delays_ns,51.111
malambo_eco,multicycles,3
malambo_eco,period_ns,11.111
malambo_eco,power_mw,13.3924
malambo_eco,setup_slack_ns,0.061048
malambo_eco,synth_cells,40657
malambo_eco,timed_endpoints,36541
malambo_eco,wire_length_um,3.83112e+06

name,figure,value
malambo,bench_search_cycles,27662
malambo,cell_area_um2,897092
malambo,core_area_um2,5.68665e+06
malambo,die_area_um2,9.58522e+06
malambo,excepted_endpoints,2378
malambo,exceptions,9
malambo,hold_slack_ns,0.012468
malambo,max_delays_ns,51.111
malambo,period_ns,11.111
malambo,power_mw,12.8977
malambo,setup_slack_ns,0.077449
malambo,synth_cells,40132
malambo,timed_endpoints,36485
malambo,wire_length_um,3.66115e+06

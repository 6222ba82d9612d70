name,figure,value
malambo,bench_search_cycles,27662
malambo,cell_area_um2,909435
malambo,core_area_um2,5.68665e+06
malambo,die_area_um2,9.58522e+06
malambo,excepted_endpoints,2486
malambo,exceptions,11
malambo,hold_slack_ns,0.037538
malambo,max_delays_ns,51.111
malambo,period_ns,11.111
malambo,power_mw,13.8699
malambo,setup_slack_ns,0.021448
malambo,synth_cells,40292
malambo,timed_endpoints,36505
malambo,wire_length_um,3.82707e+06

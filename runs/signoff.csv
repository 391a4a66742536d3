name,figure,value
topsail_ulc,bench_latency_cycles,354
topsail_ulc,bench_samples_per_cycle,1
topsail_ulc,cell_area_um2,449245
topsail_ulc,core_area_um2,2.54168e+06
topsail_ulc,die_area_um2,2.59404e+06
topsail_ulc,excepted_endpoints,1862
topsail_ulc,exceptions,12
topsail_ulc,hold_slack_ns,0.058089
topsail_ulc,max_delays_ns,33.02
topsail_ulc,period_ns,13.02
topsail_ulc,power_mw,109.972
topsail_ulc,setup_slack_ns,0.708751
topsail_ulc,synth_cells,27409
topsail_ulc,timed_endpoints,27740
topsail_ulc,wire_length_um,1.89699e+06
topsail_ulc_eco1,bench_latency_cycles,354
topsail_ulc_eco1,bench_samples_per_cycle,1
topsail_ulc_eco1,cell_area_um2,415433
topsail_ulc_eco1,core_area_um2,2.54168e+06
topsail_ulc_eco1,die_area_um2,2.59404e+06
topsail_ulc_eco1,excepted_endpoints,1922
topsail_ulc_eco1,exceptions,12
topsail_ulc_eco1,hold_slack_ns,0.06388
topsail_ulc_eco1,max_delays_ns,33.02
topsail_ulc_eco1,period_ns,13.02
topsail_ulc_eco1,power_mw,118.084
topsail_ulc_eco1,setup_slack_ns,0.387768
topsail_ulc_eco1,synth_cells,25956
topsail_ulc_eco1,timed_endpoints,28587
topsail_ulc_eco1,wire_length_um,1.88327e+06

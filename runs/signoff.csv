name,figure,value
tambourin,bench_ensemble_cycles,11124
tambourin,cell_area_um2,2.58188e+06
tambourin,core_area_um2,5.63672e+06
tambourin,die_area_um2,5.92569e+06
tambourin,excepted_endpoints,10738
tambourin,exceptions,36
tambourin,hold_slack_ns,0.130494
tambourin,max_delays_ns,32.843
tambourin,multicycles,3
tambourin,period_ns,7.843
tambourin,power_mw,91.8221
tambourin,setup_slack_ns,0.159282
tambourin,synth_cells,114632
tambourin,timed_endpoints,152474
tambourin,wire_length_um,7.53526e+06

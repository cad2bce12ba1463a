name,figure,value
tambourin,bench_ensemble_cycles,11124
tambourin,cell_area_um2,2.54575e+06
tambourin,core_area_um2,5.63672e+06
tambourin,die_area_um2,5.92569e+06
tambourin,excepted_endpoints,7940
tambourin,exceptions,34
tambourin,hold_slack_ns,0.141661
tambourin,max_delays_ns,32.843
tambourin,multicycles,3
tambourin,period_ns,7.843
tambourin,power_mw,91.4382
tambourin,setup_slack_ns,0.533084
tambourin,synth_cells,113958
tambourin,timed_endpoints,101114
tambourin,wire_length_um,7.24359e+06

name,figure,value
tambourin,bench_ensemble_cycles,11124
tambourin,cell_area_um2,2.56674e+06
tambourin,core_area_um2,5.63672e+06
tambourin,die_area_um2,5.92569e+06
tambourin,excepted_endpoints,10714
tambourin,exceptions,36
tambourin,hold_slack_ns,0.116293
tambourin,max_delays_ns,32.843
tambourin,multicycles,3
tambourin,period_ns,7.843
tambourin,power_mw,90.1157
tambourin,setup_slack_ns,0.222609
tambourin,synth_cells,111984
tambourin,timed_endpoints,153512
tambourin,wire_length_um,7.13039e+06

name,figure,value
tambourin,bench_ensemble_cycles,11124
tambourin,cell_area_um2,2.54584e+06
tambourin,core_area_um2,5.63672e+06
tambourin,die_area_um2,5.92569e+06
tambourin,excepted_endpoints,7816
tambourin,exceptions,34
tambourin,hold_slack_ns,0.056927
tambourin,max_delays_ns,32.843
tambourin,multicycles,3
tambourin,period_ns,7.843
tambourin,power_mw,129.402
tambourin,setup_slack_ns,1.23865
tambourin,synth_cells,126910
tambourin,timed_endpoints,98528
tambourin,wire_length_um,7.19505e+06

name,figure,value
talca_ve,bench_fit_cycles,3876
talca_ve,bench_samples_dropped,0
talca_ve,cell_area_um2,634630
talca_ve,core_area_um2,3.19489e+06
talca_ve,die_area_um2,3.28636e+06
talca_ve,excepted_endpoints,918
talca_ve,exceptions,14
talca_ve,hold_slack_ns,0.054422
talca_ve,max_delays_ns,48.47
talca_ve,period_ns,8.47
talca_ve,power_mw,18.1081
talca_ve,setup_slack_ns,0.483874
talca_ve,synth_cells,34858
talca_ve,timed_endpoints,21007
talca_ve,wire_length_um,2.85069e+06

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
talca_ve_133,bench_fit_cycles,3876
talca_ve_133,bench_samples_dropped,0
talca_ve_133,cell_area_um2,647616
talca_ve_133,core_area_um2,3.19489e+06
talca_ve_133,die_area_um2,3.28636e+06
talca_ve_133,excepted_endpoints,918
talca_ve_133,exceptions,14
talca_ve_133,hold_slack_ns,0.068765
talca_ve_133,max_delays_ns,47.5
talca_ve_133,period_ns,7.5
talca_ve_133,power_mw,20.3859
talca_ve_133,setup_slack_ns,0.081434
talca_ve_133,synth_cells,34946
talca_ve_133,timed_endpoints,21007
talca_ve_133,wire_length_um,2.87488e+06
talca_ve_ar,bench_fit_cycles,3876
talca_ve_ar,bench_samples_dropped,0
talca_ve_ar,cell_area_um2,644749
talca_ve_ar,core_area_um2,2.71243e+06
talca_ve_ar,die_area_um2,2.79331e+06
talca_ve_ar,excepted_endpoints,918
talca_ve_ar,exceptions,14
talca_ve_ar,hold_slack_ns,0.11026
talca_ve_ar,max_delays_ns,48.47
talca_ve_ar,period_ns,8.47
talca_ve_ar,power_mw,18.8729
talca_ve_ar,setup_slack_ns,0.143602
talca_ve_ar,synth_cells,34858
talca_ve_ar,timed_endpoints,21007
talca_ve_ar,wire_length_um,3.43135e+06
talca_ve_ar_eco,bench_fit_cycles,3876
talca_ve_ar_eco,bench_samples_dropped,0
talca_ve_ar_eco,cell_area_um2,646505
talca_ve_ar_eco,core_area_um2,2.71243e+06
talca_ve_ar_eco,die_area_um2,2.79331e+06
talca_ve_ar_eco,excepted_endpoints,922
talca_ve_ar_eco,exceptions,14
talca_ve_ar_eco,hold_slack_ns,0.109848
talca_ve_ar_eco,max_delays_ns,48.47
talca_ve_ar_eco,period_ns,8.47
talca_ve_ar_eco,power_mw,19.6224
talca_ve_ar_eco,setup_slack_ns,0.140036
talca_ve_ar_eco,synth_cells,34935
talca_ve_ar_eco,timed_endpoints,21012
talca_ve_ar_eco,wire_length_um,3.4428e+06
talca_ve_eco,bench_fit_cycles,3876
talca_ve_eco,bench_samples_dropped,0
talca_ve_eco,cell_area_um2,636637
talca_ve_eco,core_area_um2,3.19489e+06
talca_ve_eco,die_area_um2,3.28636e+06
talca_ve_eco,excepted_endpoints,922
talca_ve_eco,exceptions,14
talca_ve_eco,hold_slack_ns,0.054422
talca_ve_eco,max_delays_ns,48.47
talca_ve_eco,period_ns,8.47
talca_ve_eco,power_mw,18.8226
talca_ve_eco,setup_slack_ns,0.374436
talca_ve_eco,synth_cells,34935
talca_ve_eco,timed_endpoints,21012
talca_ve_eco,wire_length_um,2.86352e+06
talca_ve_lp,bench_fit_cycles,3876
talca_ve_lp,bench_samples_dropped,0
talca_ve_lp,cell_area_um2,619119
talca_ve_lp,core_area_um2,3.19489e+06
talca_ve_lp,die_area_um2,3.28636e+06
talca_ve_lp,excepted_endpoints,918
talca_ve_lp,exceptions,14
talca_ve_lp,hold_slack_ns,0.037095
talca_ve_lp,max_delays_ns,48.47
talca_ve_lp,period_ns,8.47
talca_ve_lp,power_mw,14.8482
talca_ve_lp,setup_slack_ns,0.110828
talca_ve_lp,synth_cells,34410
talca_ve_lp,timed_endpoints,20368
talca_ve_lp,wire_length_um,2.95867e+06
talca_ve_lp2,bench_fit_cycles,3876
talca_ve_lp2,bench_samples_dropped,0
talca_ve_lp2,cell_area_um2,613149
talca_ve_lp2,core_area_um2,3.19489e+06
talca_ve_lp2,die_area_um2,3.28636e+06
talca_ve_lp2,excepted_endpoints,918
talca_ve_lp2,exceptions,14
talca_ve_lp2,hold_slack_ns,0.039555
talca_ve_lp2,max_delays_ns,48.47
talca_ve_lp2,period_ns,8.47
talca_ve_lp2,power_mw,13.459
talca_ve_lp2,setup_slack_ns,0.244183
talca_ve_lp2,synth_cells,35071
talca_ve_lp2,timed_endpoints,19684
talca_ve_lp2,wire_length_um,2.90813e+06
talca_ve_lp2_eco,bench_fit_cycles,3876
talca_ve_lp2_eco,bench_samples_dropped,0
talca_ve_lp2_eco,cell_area_um2,614664
talca_ve_lp2_eco,core_area_um2,3.19489e+06
talca_ve_lp2_eco,die_area_um2,3.28636e+06
talca_ve_lp2_eco,excepted_endpoints,922
talca_ve_lp2_eco,exceptions,14
talca_ve_lp2_eco,hold_slack_ns,0.039492
talca_ve_lp2_eco,max_delays_ns,48.47
talca_ve_lp2_eco,period_ns,8.47
talca_ve_lp2_eco,power_mw,14.1858
talca_ve_lp2_eco,setup_slack_ns,0.244066
talca_ve_lp2_eco,synth_cells,35399
talca_ve_lp2_eco,timed_endpoints,19689
talca_ve_lp2_eco,wire_length_um,2.91577e+06
talca_ve_lr,bench_fit_cycles,3876
talca_ve_lr,bench_samples_dropped,0
talca_ve_lr,cell_area_um2,622822
talca_ve_lr,core_area_um2,4.84731e+06
talca_ve_lr,die_area_um2,4.97511e+06
talca_ve_lr,excepted_endpoints,922
talca_ve_lr,exceptions,14
talca_ve_lr,hold_slack_ns,0.027119
talca_ve_lr,max_delays_ns,48.47
talca_ve_lr,period_ns,8.47
talca_ve_lr,power_mw,15.4721
talca_ve_lr,setup_slack_ns,0.117968
talca_ve_lr,synth_cells,34157
talca_ve_lr,timed_endpoints,20449
talca_ve_lr,wire_length_um,3.20669e+06
talca_ve_sp,bench_fit_cycles,3876
talca_ve_sp,bench_samples_dropped,0
talca_ve_sp,cell_area_um2,659801
talca_ve_sp,core_area_um2,3.19489e+06
talca_ve_sp,die_area_um2,3.28636e+06
talca_ve_sp,excepted_endpoints,918
talca_ve_sp,exceptions,14
talca_ve_sp,hold_slack_ns,0.071097
talca_ve_sp,max_delays_ns,48.47
talca_ve_sp,period_ns,8.47
talca_ve_sp,power_mw,18.6625
talca_ve_sp,setup_slack_ns,0.761172
talca_ve_sp,synth_cells,34858
talca_ve_sp,timed_endpoints,21106
talca_ve_sp,wire_length_um,2.91228e+06
talca_ve_sp_eco,bench_fit_cycles,3876
talca_ve_sp_eco,bench_samples_dropped,0
talca_ve_sp_eco,cell_area_um2,659801
talca_ve_sp_eco,core_area_um2,3.19489e+06
talca_ve_sp_eco,die_area_um2,3.28636e+06
talca_ve_sp_eco,excepted_endpoints,922
talca_ve_sp_eco,exceptions,14
talca_ve_sp_eco,hold_slack_ns,0.070513
talca_ve_sp_eco,max_delays_ns,48.47
talca_ve_sp_eco,period_ns,8.47
talca_ve_sp_eco,power_mw,19.395
talca_ve_sp_eco,setup_slack_ns,0.436729
talca_ve_sp_eco,synth_cells,34935
talca_ve_sp_eco,timed_endpoints,21108
talca_ve_sp_eco,wire_length_um,2.9368e+06

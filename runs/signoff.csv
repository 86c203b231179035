name,figure,value
talca_ve,bench_fit_cycles,3876
talca_ve,bench_samples_dropped,0
talca_ve,cell_area_um2,636820
talca_ve,core_area_um2,3.19489e+06
talca_ve,die_area_um2,3.28636e+06
talca_ve,excepted_endpoints,918
talca_ve,exceptions,14
talca_ve,hold_slack_ns,0.03934
talca_ve,max_delays_ns,48.47
talca_ve,period_ns,8.47
talca_ve,power_mw,18.1758
talca_ve,setup_slack_ns,0.172141
talca_ve,synth_cells,34948
talca_ve,timed_endpoints,21016
talca_ve,wire_length_um,2.83723e+06
talca_ve_133,bench_fit_cycles,3876
talca_ve_133,bench_samples_dropped,0
talca_ve_133,cell_area_um2,651691
talca_ve_133,core_area_um2,3.19489e+06
talca_ve_133,die_area_um2,3.28636e+06
talca_ve_133,excepted_endpoints,918
talca_ve_133,exceptions,14
talca_ve_133,hold_slack_ns,0.014795
talca_ve_133,max_delays_ns,47.5
talca_ve_133,period_ns,7.5
talca_ve_133,power_mw,20.6073
talca_ve_133,setup_slack_ns,0.09625
talca_ve_133,synth_cells,35162
talca_ve_133,timed_endpoints,21016
talca_ve_133,wire_length_um,2.88956e+06
talca_ve_ar,bench_fit_cycles,3876
talca_ve_ar,bench_samples_dropped,0
talca_ve_ar,cell_area_um2,644580
talca_ve_ar,core_area_um2,2.71243e+06
talca_ve_ar,die_area_um2,2.79331e+06
talca_ve_ar,excepted_endpoints,918
talca_ve_ar,exceptions,14
talca_ve_ar,hold_slack_ns,0.053525
talca_ve_ar,max_delays_ns,48.47
talca_ve_ar,period_ns,8.47
talca_ve_ar,power_mw,18.5727
talca_ve_ar,setup_slack_ns,0.393427
talca_ve_ar,synth_cells,34948
talca_ve_ar,timed_endpoints,21016
talca_ve_ar,wire_length_um,2.91997e+06
talca_ve_ar_eco,bench_fit_cycles,3876
talca_ve_ar_eco,bench_samples_dropped,0
talca_ve_ar_eco,cell_area_um2,646204
talca_ve_ar_eco,core_area_um2,2.71243e+06
talca_ve_ar_eco,die_area_um2,2.79331e+06
talca_ve_ar_eco,excepted_endpoints,922
talca_ve_ar_eco,exceptions,14
talca_ve_ar_eco,hold_slack_ns,0.05367
talca_ve_ar_eco,max_delays_ns,48.47
talca_ve_ar_eco,period_ns,8.47
talca_ve_ar_eco,power_mw,19.311
talca_ve_ar_eco,setup_slack_ns,0.384463
talca_ve_ar_eco,synth_cells,35005
talca_ve_ar_eco,timed_endpoints,21021
talca_ve_ar_eco,wire_length_um,2.92824e+06
talca_ve_eco,bench_fit_cycles,3876
talca_ve_eco,bench_samples_dropped,0
talca_ve_eco,cell_area_um2,638678
talca_ve_eco,core_area_um2,3.19489e+06
talca_ve_eco,die_area_um2,3.28636e+06
talca_ve_eco,excepted_endpoints,922
talca_ve_eco,exceptions,14
talca_ve_eco,hold_slack_ns,0.039381
talca_ve_eco,max_delays_ns,48.47
talca_ve_eco,period_ns,8.47
talca_ve_eco,power_mw,18.8709
talca_ve_eco,setup_slack_ns,0.168258
talca_ve_eco,synth_cells,35005
talca_ve_eco,timed_endpoints,21021
talca_ve_eco,wire_length_um,2.84838e+06
talca_ve_lp,bench_fit_cycles,3876
talca_ve_lp,bench_samples_dropped,0
talca_ve_lp,cell_area_um2,619717
talca_ve_lp,core_area_um2,3.19489e+06
talca_ve_lp,die_area_um2,3.28636e+06
talca_ve_lp,excepted_endpoints,918
talca_ve_lp,exceptions,14
talca_ve_lp,hold_slack_ns,0.004746
talca_ve_lp,max_delays_ns,48.47
talca_ve_lp,period_ns,8.47
talca_ve_lp,power_mw,14.8072
talca_ve_lp,setup_slack_ns,0.129044
talca_ve_lp,synth_cells,34394
talca_ve_lp,timed_endpoints,20377
talca_ve_lp,wire_length_um,2.89948e+06
talca_ve_lp2,bench_fit_cycles,3876
talca_ve_lp2,bench_samples_dropped,0
talca_ve_lp2,cell_area_um2,613300
talca_ve_lp2,core_area_um2,3.19489e+06
talca_ve_lp2,die_area_um2,3.28636e+06
talca_ve_lp2,excepted_endpoints,918
talca_ve_lp2,exceptions,14
talca_ve_lp2,hold_slack_ns,0.050688
talca_ve_lp2,max_delays_ns,48.47
talca_ve_lp2,period_ns,8.47
talca_ve_lp2,power_mw,13.4462
talca_ve_lp2,setup_slack_ns,0.14943
talca_ve_lp2,synth_cells,35222
talca_ve_lp2,timed_endpoints,19693
talca_ve_lp2,wire_length_um,2.88379e+06
talca_ve_lp2_eco,bench_fit_cycles,3876
talca_ve_lp2_eco,bench_samples_dropped,0
talca_ve_lp2_eco,cell_area_um2,615383
talca_ve_lp2_eco,core_area_um2,3.19489e+06
talca_ve_lp2_eco,die_area_um2,3.28636e+06
talca_ve_lp2_eco,excepted_endpoints,922
talca_ve_lp2_eco,exceptions,14
talca_ve_lp2_eco,hold_slack_ns,0.050686
talca_ve_lp2_eco,max_delays_ns,48.47
talca_ve_lp2_eco,period_ns,8.47
talca_ve_lp2_eco,power_mw,14.1804
talca_ve_lp2_eco,setup_slack_ns,0.062805
talca_ve_lp2_eco,synth_cells,35312
talca_ve_lp2_eco,timed_endpoints,19698
talca_ve_lp2_eco,wire_length_um,2.89504e+06
talca_ve_lr,bench_fit_cycles,3876
talca_ve_lr,bench_samples_dropped,0
talca_ve_lr,cell_area_um2,622446
talca_ve_lr,core_area_um2,4.84731e+06
talca_ve_lr,die_area_um2,4.97511e+06
talca_ve_lr,excepted_endpoints,922
talca_ve_lr,exceptions,14
talca_ve_lr,hold_slack_ns,0.063857
talca_ve_lr,max_delays_ns,48.47
talca_ve_lr,period_ns,8.47
talca_ve_lr,power_mw,15.6875
talca_ve_lr,setup_slack_ns,0.135947
talca_ve_lr,synth_cells,34288
talca_ve_lr,timed_endpoints,20458
talca_ve_lr,wire_length_um,3.20562e+06
talca_ve_sp,bench_fit_cycles,3876
talca_ve_sp,bench_samples_dropped,0
talca_ve_sp,cell_area_um2,661715
talca_ve_sp,core_area_um2,3.19489e+06
talca_ve_sp,die_area_um2,3.28636e+06
talca_ve_sp,excepted_endpoints,918
talca_ve_sp,exceptions,14
talca_ve_sp,hold_slack_ns,0.063221
talca_ve_sp,max_delays_ns,48.47
talca_ve_sp,period_ns,8.47
talca_ve_sp,power_mw,18.7204
talca_ve_sp,setup_slack_ns,0.743476
talca_ve_sp,synth_cells,34948
talca_ve_sp,timed_endpoints,21115
talca_ve_sp,wire_length_um,2.86814e+06
talca_ve_sp_eco,bench_fit_cycles,3876
talca_ve_sp_eco,bench_samples_dropped,0
talca_ve_sp_eco,cell_area_um2,661715
talca_ve_sp_eco,core_area_um2,3.19489e+06
talca_ve_sp_eco,die_area_um2,3.28636e+06
talca_ve_sp_eco,excepted_endpoints,922
talca_ve_sp_eco,exceptions,14
talca_ve_sp_eco,hold_slack_ns,0.059595
talca_ve_sp_eco,max_delays_ns,48.47
talca_ve_sp_eco,period_ns,8.47
talca_ve_sp_eco,power_mw,19.4229
talca_ve_sp_eco,setup_slack_ns,0.444855
talca_ve_sp_eco,synth_cells,35005
talca_ve_sp_eco,timed_endpoints,21117
talca_ve_sp_eco,wire_length_um,2.90785e+06

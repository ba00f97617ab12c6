name,figure,value
ribwort_rmsc,bench_active_mpixel_per_s,64.8
ribwort_rmsc,cell_area_um2,804900
ribwort_rmsc,core_area_um2,2.89198e+06
ribwort_rmsc,die_area_um2,5.75014e+06
ribwort_rmsc,excepted_endpoints,3779
ribwort_rmsc,exceptions,23
ribwort_rmsc,hold_slack_ns,0.062709
ribwort_rmsc,max_delays_ns,48.503
ribwort_rmsc,period_ns,8.503
ribwort_rmsc,power_mw,48.2798
ribwort_rmsc,setup_slack_ns,0.269489
ribwort_rmsc,synth_cells,26073
ribwort_rmsc,timed_endpoints,35347
ribwort_rmsc,wire_length_um,2.52207e+06
ribwort_rmsc_eco,bench_active_mpixel_per_s,64.8
ribwort_rmsc_eco,cell_area_um2,804900
ribwort_rmsc_eco,core_area_um2,2.89198e+06
ribwort_rmsc_eco,die_area_um2,5.75014e+06
ribwort_rmsc_eco,excepted_endpoints,3781
ribwort_rmsc_eco,exceptions,23
ribwort_rmsc_eco,hold_slack_ns,0.062709
ribwort_rmsc_eco,max_delays_ns,48.503
ribwort_rmsc_eco,period_ns,8.503
ribwort_rmsc_eco,power_mw,48.28
ribwort_rmsc_eco,setup_slack_ns,0.269486
ribwort_rmsc_eco,synth_cells,25941
ribwort_rmsc_eco,timed_endpoints,35353
ribwort_rmsc_eco,wire_length_um,2.52356e+06

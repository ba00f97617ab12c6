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

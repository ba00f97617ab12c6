name,figure,value
ribwort_rmsc,bench_active_mpixel_per_s,64.8
ribwort_rmsc,cell_area_um2,803219
ribwort_rmsc,core_area_um2,3.16161e+06
ribwort_rmsc,die_area_um2,6.14693e+06
ribwort_rmsc,excepted_endpoints,3779
ribwort_rmsc,exceptions,23
ribwort_rmsc,hold_slack_ns,0.068112
ribwort_rmsc,max_delays_ns,48.503
ribwort_rmsc,period_ns,8.503
ribwort_rmsc,power_mw,56.444
ribwort_rmsc,setup_slack_ns,0.259218
ribwort_rmsc,synth_cells,26073
ribwort_rmsc,timed_endpoints,35111
ribwort_rmsc,wire_length_um,2.34398e+06

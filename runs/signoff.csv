name,figure,value
ribwort_rmsc,bench_active_mpixel_per_s,64.8
ribwort_rmsc,cell_area_um2,779780
ribwort_rmsc,core_area_um2,3.16161e+06
ribwort_rmsc,die_area_um2,6.14693e+06
ribwort_rmsc,excepted_endpoints,3791
ribwort_rmsc,exceptions,23
ribwort_rmsc,hold_slack_ns,0.056622
ribwort_rmsc,max_delays_ns,48.503
ribwort_rmsc,period_ns,8.503
ribwort_rmsc,power_mw,45.5806
ribwort_rmsc,setup_slack_ns,0.567691
ribwort_rmsc,synth_cells,26073
ribwort_rmsc,timed_endpoints,35117
ribwort_rmsc,wire_length_um,2.3374e+06

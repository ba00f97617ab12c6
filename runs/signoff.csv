name,figure,value
ribwort_rmsc_133,bench_active_mpixel_per_s,73.47
ribwort_rmsc_133,bench_memtest_cycles,10244
ribwort_rmsc_133,cell_area_um2,869032
ribwort_rmsc_133,core_area_um2,3.03841e+06
ribwort_rmsc_133,die_area_um2,5.96614e+06
ribwort_rmsc_133,excepted_endpoints,10144
ribwort_rmsc_133,exceptions,35
ribwort_rmsc_133,hold_slack_ns,0.063942
ribwort_rmsc_133,max_delays_ns,71.25
ribwort_rmsc_133,period_ns,7.5
ribwort_rmsc_133,power_mw,50.1311
ribwort_rmsc_133,setup_slack_ns,0.157746
ribwort_rmsc_133,synth_cells,30917
ribwort_rmsc_133,timed_endpoints,56089
ribwort_rmsc_133,wire_length_um,2.71979e+06

name,figure,value
ribwort_rmsc_133,bench_active_mpixel_per_s,73.47
ribwort_rmsc_133,bench_memtest_cycles,10244
ribwort_rmsc_133,cell_area_um2,858171
ribwort_rmsc_133,core_area_um2,2.99265e+06
ribwort_rmsc_133,die_area_um2,5.89874e+06
ribwort_rmsc_133,excepted_endpoints,4461
ribwort_rmsc_133,exceptions,24
ribwort_rmsc_133,hold_slack_ns,0.063448
ribwort_rmsc_133,max_delays_ns,51.25
ribwort_rmsc_133,period_ns,7.5
ribwort_rmsc_133,power_mw,57.0353
ribwort_rmsc_133,setup_slack_ns,0.120644
ribwort_rmsc_133,synth_cells,28390
ribwort_rmsc_133,timed_endpoints,37556
ribwort_rmsc_133,wire_length_um,2.70792e+06

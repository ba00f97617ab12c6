name,figure,value
ribwort_rmsc_133,bench_active_mpixel_per_s,73.47
ribwort_rmsc_133,bench_memtest_cycles,10244
ribwort_rmsc_133,cell_area_um2,861684
ribwort_rmsc_133,core_area_um2,3.03137e+06
ribwort_rmsc_133,die_area_um2,5.95577e+06
ribwort_rmsc_133,excepted_endpoints,8854
ribwort_rmsc_133,exceptions,36
ribwort_rmsc_133,hold_slack_ns,0.050475
ribwort_rmsc_133,max_delays_ns,71.25
ribwort_rmsc_133,period_ns,7.5
ribwort_rmsc_133,power_mw,58.0449
ribwort_rmsc_133,setup_slack_ns,0.113388
ribwort_rmsc_133,synth_cells,28815
ribwort_rmsc_133,timed_endpoints,56229
ribwort_rmsc_133,wire_length_um,2.64986e+06

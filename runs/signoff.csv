name,figure,value
ribwort_rmsc_133,bench_active_mpixel_per_s,73.47
ribwort_rmsc_133,bench_memtest_cycles,10244
ribwort_rmsc_133,cell_area_um2,848655
ribwort_rmsc_133,core_area_um2,2.99265e+06
ribwort_rmsc_133,die_area_um2,5.89874e+06
ribwort_rmsc_133,excepted_endpoints,4457
ribwort_rmsc_133,exceptions,24
ribwort_rmsc_133,hold_slack_ns,0.069371
ribwort_rmsc_133,max_delays_ns,51.25
ribwort_rmsc_133,period_ns,7.5
ribwort_rmsc_133,power_mw,54.2009
ribwort_rmsc_133,setup_slack_ns,0.117672
ribwort_rmsc_133,synth_cells,28390
ribwort_rmsc_133,timed_endpoints,37554
ribwort_rmsc_133,wire_length_um,2.69393e+06

name,figure,value
ribwort_rmsc_133,bench_active_mpixel_per_s,73.47
ribwort_rmsc_133,cell_area_um2,799682
ribwort_rmsc_133,core_area_um2,2.89198e+06
ribwort_rmsc_133,die_area_um2,5.75014e+06
ribwort_rmsc_133,excepted_endpoints,3761
ribwort_rmsc_133,exceptions,23
ribwort_rmsc_133,hold_slack_ns,0.056843
ribwort_rmsc_133,max_delays_ns,47.5
ribwort_rmsc_133,period_ns,7.5
ribwort_rmsc_133,power_mw,53.427
ribwort_rmsc_133,setup_slack_ns,0.066523
ribwort_rmsc_133,synth_cells,25999
ribwort_rmsc_133,timed_endpoints,35244
ribwort_rmsc_133,wire_length_um,2.36434e+06

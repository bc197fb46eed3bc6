name,figure,value
helston_smt,bench_close_to_beat_cycles,32
helston_smt,bench_egress_events_per_kcycle,1000
helston_smt,cell_area_um2,19538.7
helston_smt,core_area_um2,37707.4
helston_smt,die_area_um2,38759.9
helston_smt,excepted_endpoints,136
helston_smt,exceptions,11
helston_smt,hold_slack_ns,0.004303
helston_smt,max_delays_ns,0.8889
helston_smt,period_ns,0.888889
helston_smt,power_mw,79.1315
helston_smt,setup_slack_ns,-0.045367
helston_smt,synth_cells,134641
helston_smt,timed_endpoints,87688
helston_smt,wire_length_um,1.07382e+06

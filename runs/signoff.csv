name,figure,value
helston_smt,bench_close_to_beat_cycles,32
helston_smt,bench_egress_events_per_kcycle,1000
helston_smt,cell_area_um2,19448.6
helston_smt,core_area_um2,37707.4
helston_smt,die_area_um2,38759.9
helston_smt,excepted_endpoints,136
helston_smt,exceptions,11
helston_smt,hold_slack_ns,-0.023189
helston_smt,max_delays_ns,0.8889
helston_smt,period_ns,0.888889
helston_smt,power_mw,79.5116
helston_smt,setup_slack_ns,-0.169913
helston_smt,synth_cells,133757
helston_smt,timed_endpoints,87318
helston_smt,wire_length_um,1.27368e+06

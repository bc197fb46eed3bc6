name,figure,value
helston_smt,bench_close_to_beat_cycles,32
helston_smt,bench_egress_events_per_kcycle,1000
helston_smt,cell_area_um2,19399.1
helston_smt,core_area_um2,37707.4
helston_smt,die_area_um2,38759.9
helston_smt,excepted_endpoints,138
helston_smt,exceptions,11
helston_smt,hold_slack_ns,-0.006377
helston_smt,max_delays_ns,0.8889
helston_smt,period_ns,0.888889
helston_smt,power_mw,79.3969
helston_smt,setup_slack_ns,-0.063869
helston_smt,synth_cells,133158
helston_smt,timed_endpoints,87692
helston_smt,wire_length_um,1.07605e+06

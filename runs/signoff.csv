name,figure,value
addax_ldpc,bench_frame_cycles,10924
addax_ldpc,bench_iteration_cycles,517
addax_ldpc,cell_area_um2,481425
addax_ldpc,core_area_um2,6.20704e+06
addax_ldpc,die_area_um2,6.40418e+06
addax_ldpc,excepted_endpoints,3602
addax_ldpc,exceptions,16
addax_ldpc,hold_slack_ns,0.011956
addax_ldpc,max_delays_ns,13.333
addax_ldpc,period_ns,13.333
addax_ldpc,power_mw,134.195
addax_ldpc,setup_slack_ns,0.405993
addax_ldpc,synth_cells,31726
addax_ldpc,timed_endpoints,31614
addax_ldpc,wire_length_um,2.82599e+06

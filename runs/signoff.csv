name,figure,value
addax_ldpc,bench_frame_cycles,10924
addax_ldpc,bench_iteration_cycles,517
addax_ldpc,cell_area_um2,494637
addax_ldpc,core_area_um2,6.20704e+06
addax_ldpc,die_area_um2,6.40418e+06
addax_ldpc,excepted_endpoints,3616
addax_ldpc,exceptions,16
addax_ldpc,hold_slack_ns,0.023798
addax_ldpc,max_delays_ns,13.333
addax_ldpc,period_ns,13.333
addax_ldpc,power_mw,135.655
addax_ldpc,setup_slack_ns,0.253142
addax_ldpc,synth_cells,31724
addax_ldpc,timed_endpoints,31903
addax_ldpc,wire_length_um,2.8611e+06
eco_rehearsal,bench_frame_cycles,10924
eco_rehearsal,bench_iteration_cycles,517
eco_rehearsal,cell_area_um2,494637
eco_rehearsal,core_area_um2,6.20704e+06
eco_rehearsal,die_area_um2,6.40418e+06
eco_rehearsal,excepted_endpoints,3618
eco_rehearsal,exceptions,16
eco_rehearsal,hold_slack_ns,0.023798
eco_rehearsal,max_delays_ns,13.333
eco_rehearsal,period_ns,13.333
eco_rehearsal,power_mw,135.655
eco_rehearsal,setup_slack_ns,0.253198
eco_rehearsal,synth_cells,31732
eco_rehearsal,timed_endpoints,31907
eco_rehearsal,wire_length_um,2.86292e+06

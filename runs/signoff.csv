name,figure,value
praxidike_smg,bench_slot_cycles,27641
praxidike_smg,bench_tail_cycles,3676
praxidike_smg,cell_area_um2,516029
praxidike_smg,core_area_um2,5.03237e+06
praxidike_smg,die_area_um2,5.12852e+06
praxidike_smg,excepted_endpoints,7576
praxidike_smg,exceptions,12
praxidike_smg,hold_slack_ns,0.079572
praxidike_smg,max_delays_ns,12
praxidike_smg,period_ns,13.0208
praxidike_smg,power_mw,73.834
praxidike_smg,setup_slack_ns,0.286343
praxidike_smg,synth_cells,30715
praxidike_smg,timed_endpoints,45853
praxidike_smg,wire_length_um,2.51548e+06
praxidike_smg_eco,bench_slot_cycles,27641
praxidike_smg_eco,bench_tail_cycles,3676
praxidike_smg_eco,cell_area_um2,518220
praxidike_smg_eco,core_area_um2,5.03237e+06
praxidike_smg_eco,die_area_um2,5.12852e+06
praxidike_smg_eco,eco_changed_cells_pct,1.97792
praxidike_smg_eco,excepted_endpoints,7576
praxidike_smg_eco,exceptions,12
praxidike_smg_eco,hold_slack_ns,0.097775
praxidike_smg_eco,max_delays_ns,12
praxidike_smg_eco,period_ns,13.0208
praxidike_smg_eco,power_mw,74.9658
praxidike_smg_eco,setup_slack_ns,0.223391
praxidike_smg_eco,synth_cells,30715
praxidike_smg_eco,timed_endpoints,45853
praxidike_smg_eco,wire_length_um,2.51768e+06

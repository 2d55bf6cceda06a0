name,figure,value
praxidike_smg,bench_slot_cycles,27641
praxidike_smg,bench_tail_cycles,3676
praxidike_smg,cell_area_um2,520552
praxidike_smg,core_area_um2,5.03237e+06
praxidike_smg,die_area_um2,5.12852e+06
praxidike_smg,excepted_endpoints,7578
praxidike_smg,exceptions,12
praxidike_smg,hold_slack_ns,0.082451
praxidike_smg,max_delays_ns,12
praxidike_smg,period_ns,13.0208
praxidike_smg,power_mw,75.3249
praxidike_smg,setup_slack_ns,0.297117
praxidike_smg,synth_cells,31124
praxidike_smg,timed_endpoints,45854
praxidike_smg,wire_length_um,2.46334e+06
praxidike_smg_eco,bench_slot_cycles,27641
praxidike_smg_eco,bench_tail_cycles,3676
praxidike_smg_eco,cell_area_um2,522743
praxidike_smg_eco,core_area_um2,5.03237e+06
praxidike_smg_eco,die_area_um2,5.12852e+06
praxidike_smg_eco,eco_changed_cells_pct,2.05047
praxidike_smg_eco,excepted_endpoints,7578
praxidike_smg_eco,exceptions,12
praxidike_smg_eco,hold_slack_ns,0.094523
praxidike_smg_eco,max_delays_ns,12
praxidike_smg_eco,period_ns,13.0208
praxidike_smg_eco,power_mw,76.4963
praxidike_smg_eco,setup_slack_ns,0.18942
praxidike_smg_eco,synth_cells,31124
praxidike_smg_eco,timed_endpoints,45854
praxidike_smg_eco,wire_length_um,2.46511e+06

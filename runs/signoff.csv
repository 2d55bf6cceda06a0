name,figure,value
praxidike_smg,bench_slot_cycles,27641
praxidike_smg,bench_tail_cycles,3676
praxidike_smg,cell_area_um2,519144
praxidike_smg,core_area_um2,5.03237e+06
praxidike_smg,die_area_um2,5.12852e+06
praxidike_smg,excepted_endpoints,7582
praxidike_smg,exceptions,12
praxidike_smg,hold_slack_ns,0.057417
praxidike_smg,max_delays_ns,12
praxidike_smg,period_ns,13.0208
praxidike_smg,power_mw,74.4354
praxidike_smg,setup_slack_ns,0.226775
praxidike_smg,synth_cells,30715
praxidike_smg,timed_endpoints,45856
praxidike_smg,wire_length_um,2.49338e+06
praxidike_smg_eco,bench_slot_cycles,27641
praxidike_smg_eco,bench_tail_cycles,3676
praxidike_smg_eco,cell_area_um2,521642
praxidike_smg_eco,core_area_um2,5.03237e+06
praxidike_smg_eco,die_area_um2,5.12852e+06
praxidike_smg_eco,eco_changed_cells_pct,2.40192
praxidike_smg_eco,excepted_endpoints,7582
praxidike_smg_eco,exceptions,12
praxidike_smg_eco,hold_slack_ns,0.094502
praxidike_smg_eco,max_delays_ns,12
praxidike_smg_eco,period_ns,13.0208
praxidike_smg_eco,power_mw,75.6082
praxidike_smg_eco,setup_slack_ns,0.163505
praxidike_smg_eco,synth_cells,30715
praxidike_smg_eco,timed_endpoints,45856
praxidike_smg_eco,wire_length_um,2.49462e+06

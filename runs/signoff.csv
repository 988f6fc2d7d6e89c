name,figure,value
calo_core,bench_cards_per_crossing,8
calo_core,bench_latency_cycles,12
calo_core,cell_area_um2,207264
calo_core,core_area_um2,5.26991e+06
calo_core,die_area_um2,5.3213e+06
calo_core,excepted_endpoints,518
calo_core,exceptions,9
calo_core,hold_slack_ns,0.081734
calo_core,max_delays_ns,87.425
calo_core,period_ns,12.475
calo_core,power_mw,131.942
calo_core,setup_slack_ns,1.35371
calo_core,synth_cells,9811
calo_core,timed_endpoints,15793
calo_core,wire_length_um,2.4074e+06
calo_core_eco,bench_cards_per_crossing,8
calo_core_eco,bench_latency_cycles,12
calo_core_eco,cell_area_um2,207264
calo_core_eco,core_area_um2,5.26991e+06
calo_core_eco,die_area_um2,5.3213e+06
calo_core_eco,excepted_endpoints,518
calo_core_eco,exceptions,9
calo_core_eco,hold_slack_ns,0.081734
calo_core_eco,max_delays_ns,87.425
calo_core_eco,period_ns,12.475
calo_core_eco,power_mw,131.845
calo_core_eco,setup_slack_ns,1.35373
calo_core_eco,synth_cells,9811
calo_core_eco,timed_endpoints,15793
calo_core_eco,wire_length_um,2.4074e+06
calo_core_flag_eco,bench_cards_per_crossing,8
calo_core_flag_eco,bench_latency_cycles,12
calo_core_flag_eco,cell_area_um2,207816
calo_core_flag_eco,core_area_um2,5.26991e+06
calo_core_flag_eco,die_area_um2,5.3213e+06
calo_core_flag_eco,eco_changed_cells_pct,0.596969
calo_core_flag_eco,excepted_endpoints,522
calo_core_flag_eco,exceptions,9
calo_core_flag_eco,hold_slack_ns,0.081189
calo_core_flag_eco,max_delays_ns,87.425
calo_core_flag_eco,period_ns,12.475
calo_core_flag_eco,power_mw,131.893
calo_core_flag_eco,setup_slack_ns,1.35586
calo_core_flag_eco,synth_cells,9733
calo_core_flag_eco,timed_endpoints,15797
calo_core_flag_eco,wire_length_um,2.42222e+06
ecal_part,bench_cards_per_crossing,8
ecal_part,bench_latency_cycles,12
ecal_part,cell_area_um2,116938
ecal_part,core_area_um2,176417
ecal_part,die_area_um2,181141
ecal_part,excepted_endpoints,0
ecal_part,exceptions,2
ecal_part,hold_slack_ns,0.057535
ecal_part,period_ns,12.475
ecal_part,power_mw,13.5446
ecal_part,setup_slack_ns,0.179948
ecal_part,synth_cells,10824
ecal_part,timed_endpoints,7228
ecal_part,wire_length_um,485426
ecal_part_eco,bench_cards_per_crossing,8
ecal_part_eco,bench_latency_cycles,12
ecal_part_eco,cell_area_um2,116920
ecal_part_eco,core_area_um2,176417
ecal_part_eco,die_area_um2,181141
ecal_part_eco,eco_changed_cells_pct,0.222563
ecal_part_eco,excepted_endpoints,0
ecal_part_eco,exceptions,2
ecal_part_eco,hold_slack_ns,0.057544
ecal_part_eco,period_ns,12.475
ecal_part_eco,power_mw,13.5407
ecal_part_eco,setup_slack_ns,0.181079
ecal_part_eco,synth_cells,8260
ecal_part_eco,timed_endpoints,7228
ecal_part_eco,wire_length_um,485685

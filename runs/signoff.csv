name,figure,value
ecal_part,bench_cards_per_crossing,8
ecal_part,bench_latency_cycles,12
ecal_part,cell_area_um2,111312
ecal_part,core_area_um2,176417
ecal_part,die_area_um2,181141
ecal_part,excepted_endpoints,0
ecal_part,exceptions,2
ecal_part,hold_slack_ns,0.091839
ecal_part,period_ns,12.475
ecal_part,power_mw,13.0825
ecal_part,setup_slack_ns,0.409103
ecal_part,synth_cells,10544
ecal_part,timed_endpoints,7228
ecal_part,wire_length_um,483529
ecal_part_eco,bench_cards_per_crossing,8
ecal_part_eco,bench_latency_cycles,12
ecal_part_eco,cell_area_um2,111283
ecal_part_eco,core_area_um2,176417
ecal_part_eco,die_area_um2,181141
ecal_part_eco,eco_changed_cells_pct,0.202478
ecal_part_eco,excepted_endpoints,0
ecal_part_eco,exceptions,2
ecal_part_eco,hold_slack_ns,0.091736
ecal_part_eco,period_ns,12.475
ecal_part_eco,power_mw,13.0772
ecal_part_eco,setup_slack_ns,0.409079
ecal_part_eco,synth_cells,8044
ecal_part_eco,timed_endpoints,7228
ecal_part_eco,wire_length_um,483643

name,figure,value
anguilla_occ,bench_cycles_per_block,20.576
anguilla_occ,cell_area_um2,797358
anguilla_occ,core_area_um2,2.64031e+06
anguilla_occ,die_area_um2,2.74285e+06
anguilla_occ,excepted_endpoints,4360
anguilla_occ,exceptions,6
anguilla_occ,hold_slack_ns,0.102237
anguilla_occ,max_delays_ns,5
anguilla_occ,period_ns,7.518
anguilla_occ,power_mw,50.6576
anguilla_occ,setup_slack_ns,0.146978
anguilla_occ,synth_cells,47524
anguilla_occ,timed_endpoints,31254
anguilla_occ,wire_length_um,3.354e+06
anguilla_occ_eco,bench_cycles_per_block,16.133
anguilla_occ_eco,cell_area_um2,797661
anguilla_occ_eco,core_area_um2,2.64031e+06
anguilla_occ_eco,die_area_um2,2.74285e+06
anguilla_occ_eco,eco_cells_touched,39
anguilla_occ_eco,excepted_endpoints,4360
anguilla_occ_eco,exceptions,6
anguilla_occ_eco,hold_slack_ns,0.102227
anguilla_occ_eco,max_delays_ns,5
anguilla_occ_eco,period_ns,7.518
anguilla_occ_eco,power_mw,49.2755
anguilla_occ_eco,setup_slack_ns,0.12609
anguilla_occ_eco,synth_cells,47420
anguilla_occ_eco,timed_endpoints,31260
anguilla_occ_eco,wire_length_um,3.3652e+06

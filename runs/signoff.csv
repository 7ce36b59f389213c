name,figure,value
anguilla_occ,bench_cycles_per_block,20.576
anguilla_occ,cell_area_um2,796661
anguilla_occ,core_area_um2,2.64031e+06
anguilla_occ,die_area_um2,2.74285e+06
anguilla_occ,excepted_endpoints,4344
anguilla_occ,exceptions,6
anguilla_occ,hold_slack_ns,0.099119
anguilla_occ,max_delays_ns,5
anguilla_occ,period_ns,7.518
anguilla_occ,power_mw,50.6121
anguilla_occ,setup_slack_ns,0.184682
anguilla_occ,synth_cells,47387
anguilla_occ,timed_endpoints,31246
anguilla_occ,wire_length_um,3.31326e+06
anguilla_occ_eco,bench_cycles_per_block,16.133
anguilla_occ_eco,cell_area_um2,796797
anguilla_occ_eco,core_area_um2,2.64031e+06
anguilla_occ_eco,die_area_um2,2.74285e+06
anguilla_occ_eco,eco_cells_touched,21
anguilla_occ_eco,excepted_endpoints,4344
anguilla_occ_eco,exceptions,6
anguilla_occ_eco,hold_slack_ns,0.100572
anguilla_occ_eco,max_delays_ns,5
anguilla_occ_eco,period_ns,7.518
anguilla_occ_eco,power_mw,49.2626
anguilla_occ_eco,setup_slack_ns,0.18443
anguilla_occ_eco,synth_cells,47524
anguilla_occ_eco,timed_endpoints,31252
anguilla_occ_eco,wire_length_um,3.31946e+06

name,figure,value
anguilla_occ,bench_cycles_per_block,20.576
anguilla_occ,cell_area_um2,800430
anguilla_occ,core_area_um2,2.50436e+06
anguilla_occ,die_area_um2,2.60426e+06
anguilla_occ,excepted_endpoints,4252
anguilla_occ,exceptions,6
anguilla_occ,hold_slack_ns,-0.023708
anguilla_occ,max_delays_ns,5
anguilla_occ,period_ns,7.518
anguilla_occ,power_mw,58.7138
anguilla_occ,setup_slack_ns,-1.45724
anguilla_occ,synth_cells,45152
anguilla_occ,timed_endpoints,26864
anguilla_occ,wire_length_um,3.23712e+06

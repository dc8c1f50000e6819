name,figure,value
hau_bank,bench_gathered_hits_per_kcycle,167
hau_bank,bench_spread_hits_per_kcycle,667
hau_bank,cell_area_um2,9808.33
hau_bank,core_area_um2,31046
hau_bank,die_area_um2,31838.4
hau_bank,excepted_endpoints,0
hau_bank,exceptions,2
hau_bank,hold_slack_ns,0.000667
hau_bank,period_ns,0.68
hau_bank,power_mw,89.1882
hau_bank,setup_slack_ns,0.00196
hau_bank,synth_cells,49908
hau_bank,timed_endpoints,60722
hau_bank,wire_length_um,763753
hau_bank-eco,bench_gathered_hits_per_kcycle,167
hau_bank-eco,bench_spread_hits_per_kcycle,667
hau_bank-eco,cell_area_um2,9876.33
hau_bank-eco,core_area_um2,31046
hau_bank-eco,die_area_um2,31838.4
hau_bank-eco,excepted_endpoints,0
hau_bank-eco,exceptions,2
hau_bank-eco,hold_slack_ns,0.000667
hau_bank-eco,period_ns,0.68
hau_bank-eco,power_mw,89.2205
hau_bank-eco,setup_slack_ns,0.001449
hau_bank-eco,synth_cells,50105
hau_bank-eco,timed_endpoints,60722
hau_bank-eco,wire_length_um,769202
hau_finish,bench_gathered_hits_per_kcycle,167
hau_finish,bench_spread_hits_per_kcycle,667
hau_finish,cell_area_um2,15903.5
hau_finish,core_area_um2,27850.7
hau_finish,die_area_um2,28748
hau_finish,excepted_endpoints,0
hau_finish,exceptions,2
hau_finish,hold_slack_ns,0.00245
hau_finish,period_ns,0.68
hau_finish,power_mw,133.819
hau_finish,setup_slack_ns,0.008653
hau_finish,synth_cells,76202
hau_finish,timed_endpoints,104696
hau_finish,wire_length_um,655151
hau_top,bench_gathered_hits_per_kcycle,167
hau_top,bench_spread_hits_per_kcycle,667
hau_top,cell_area_um2,3236.75
hau_top,core_area_um2,188028
hau_top,die_area_um2,188138
hau_top,excepted_endpoints,0
hau_top,exceptions,2
hau_top,hold_slack_ns,0.006307
hau_top,period_ns,0.68
hau_top,power_mw,506.522
hau_top,setup_slack_ns,0.009277
hau_top,synth_cells,15768
hau_top,timed_endpoints,26014
hau_top,wire_length_um,388405
hau_top-eco,bench_gathered_hits_per_kcycle,167
hau_top-eco,bench_spread_hits_per_kcycle,667
hau_top-eco,cell_area_um2,3236.75
hau_top-eco,core_area_um2,188028
hau_top-eco,die_area_um2,188138
hau_top-eco,excepted_endpoints,0
hau_top-eco,exceptions,2
hau_top-eco,hold_slack_ns,0.006307
hau_top-eco,period_ns,0.68
hau_top-eco,power_mw,506.653
hau_top-eco,setup_slack_ns,0.009277
hau_top-eco,synth_cells,15768
hau_top-eco,timed_endpoints,26014
hau_top-eco,wire_length_um,388405

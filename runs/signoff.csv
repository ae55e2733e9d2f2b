name,figure,value
dcr_bank,bench_stamps_per_kcycle,2000
dcr_bank,cell_area_um2,9724.29
dcr_bank,core_area_um2,21298.5
dcr_bank,die_area_um2,23948.5
dcr_bank,excepted_endpoints,947
dcr_bank,exceptions,42
dcr_bank,hold_slack_ns,0.006517
dcr_bank,max_delays_ns,12.784
dcr_bank,period_ns,1.17647
dcr_bank,power_mw,96.6418
dcr_bank,setup_slack_ns,0.01011
dcr_bank,synth_cells,60323
dcr_bank,timed_endpoints,78373
dcr_bank,wire_length_um,563077

name,figure,value
carmine_btb,bench_cycles,13841
carmine_btb,bench_l0_bubbles,0
carmine_btb,bench_lookups_per_cycle,2
carmine_btb,cell_area_um2,10268.1
carmine_btb,core_area_um2,36276.8
carmine_btb,die_area_um2,37986.5
carmine_btb,excepted_endpoints,224
carmine_btb,exceptions,22
carmine_btb,hold_slack_ns,0.00645
carmine_btb,max_delays_ns,1.071
carmine_btb,period_ns,1.071
carmine_btb,power_mw,63.5502
carmine_btb,setup_slack_ns,0.061403
carmine_btb,synth_cells,46081
carmine_btb,timed_endpoints,46874
carmine_btb,wire_length_um,701199

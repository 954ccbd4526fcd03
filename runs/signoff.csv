name,figure,value
carmine_btb,bench_cycles,13841
carmine_btb,bench_l0_bubbles,0
carmine_btb,bench_lookups_per_cycle,2
carmine_btb,cell_area_um2,9519.05
carmine_btb,core_area_um2,36276.8
carmine_btb,die_area_um2,37986.5
carmine_btb,excepted_endpoints,224
carmine_btb,exceptions,22
carmine_btb,hold_slack_ns,0.006875
carmine_btb,max_delays_ns,1.071
carmine_btb,period_ns,1.071
carmine_btb,power_mw,63.7227
carmine_btb,setup_slack_ns,0.058546
carmine_btb,synth_cells,46081
carmine_btb,timed_endpoints,46874
carmine_btb,wire_length_um,701285
carmine_btb_final,bench_cycles,13841
carmine_btb_final,bench_l0_bubbles,0
carmine_btb_final,bench_lookups_per_cycle,2
carmine_btb_final,cell_area_um2,10140.6
carmine_btb_final,core_area_um2,36276.8
carmine_btb_final,die_area_um2,37986.5
carmine_btb_final,excepted_endpoints,248
carmine_btb_final,exceptions,30
carmine_btb_final,hold_slack_ns,0.005902
carmine_btb_final,max_delays_ns,1.071
carmine_btb_final,period_ns,1.071
carmine_btb_final,power_mw,64.3051
carmine_btb_final,setup_slack_ns,0.086291
carmine_btb_final,synth_cells,49199
carmine_btb_final,timed_endpoints,48654
carmine_btb_final,utilization_pct,42.5505
carmine_btb_final,wire_length_um,794133

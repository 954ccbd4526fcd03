name,figure,value
carmine_btb,bench_cycles,13841
carmine_btb,bench_l0_bubbles,0
carmine_btb,bench_lookups_per_cycle,2
carmine_btb,cell_area_um2,9695.22
carmine_btb,core_area_um2,36276.8
carmine_btb,die_area_um2,37986.5
carmine_btb,excepted_endpoints,224
carmine_btb,exceptions,21
carmine_btb,hold_slack_ns,0.005932
carmine_btb,max_delays_ns,1.071
carmine_btb,period_ns,1.071
carmine_btb,power_mw,62.9922
carmine_btb,setup_slack_ns,0.043204
carmine_btb,synth_cells,46056
carmine_btb,timed_endpoints,58163
carmine_btb,wire_length_um,732311
carmine_btb_compact,bench_cycles,13841
carmine_btb_compact,bench_l0_bubbles,0
carmine_btb_compact,bench_lookups_per_cycle,2
carmine_btb_compact,cell_area_um2,10057.6
carmine_btb_compact,core_area_um2,33972.9
carmine_btb_compact,die_area_um2,35628
carmine_btb_compact,excepted_endpoints,224
carmine_btb_compact,exceptions,21
carmine_btb_compact,hold_slack_ns,0.007532
carmine_btb_compact,max_delays_ns,1.071
carmine_btb_compact,period_ns,1.071
carmine_btb_compact,power_mw,64.1125
carmine_btb_compact,setup_slack_ns,0.021494
carmine_btb_compact,synth_cells,46056
carmine_btb_compact,timed_endpoints,58163
carmine_btb_compact,utilization_pct,46.5524
carmine_btb_compact,wire_length_um,885154
carmine_btb_compact_final,bench_cycles,13841
carmine_btb_compact_final,bench_l0_bubbles,0
carmine_btb_compact_final,bench_lookups_per_cycle,2
carmine_btb_compact_final,cell_area_um2,10162.5
carmine_btb_compact_final,core_area_um2,33972.9
carmine_btb_compact_final,die_area_um2,35628
carmine_btb_compact_final,excepted_endpoints,248
carmine_btb_compact_final,exceptions,29
carmine_btb_compact_final,hold_slack_ns,0.006875
carmine_btb_compact_final,max_delays_ns,1.071
carmine_btb_compact_final,period_ns,1.071
carmine_btb_compact_final,power_mw,64.2484
carmine_btb_compact_final,setup_slack_ns,0.056728
carmine_btb_compact_final,synth_cells,48978
carmine_btb_compact_final,timed_endpoints,60400
carmine_btb_compact_final,utilization_pct,47.0381
carmine_btb_compact_final,wire_length_um,773865
carmine_btb_fast,bench_cycles,13848
carmine_btb_fast,bench_l0_bubbles,0
carmine_btb_fast,bench_lookups_per_cycle,1.99
carmine_btb_fast,cell_area_um2,10367.3
carmine_btb_fast,core_area_um2,36276.8
carmine_btb_fast,die_area_um2,37986.5
carmine_btb_fast,excepted_endpoints,248
carmine_btb_fast,exceptions,29
carmine_btb_fast,hold_slack_ns,0.008807
carmine_btb_fast,max_delays_ns,0.9375
carmine_btb_fast,period_ns,0.9375
carmine_btb_fast,power_mw,72.7754
carmine_btb_fast,setup_slack_ns,0.028894
carmine_btb_fast,synth_cells,50036
carmine_btb_fast,timed_endpoints,60400
carmine_btb_fast,utilization_pct,43.5014
carmine_btb_fast,wire_length_um,863492
carmine_btb_final,bench_cycles,13841
carmine_btb_final,bench_l0_bubbles,0
carmine_btb_final,bench_lookups_per_cycle,2
carmine_btb_final,cell_area_um2,10245.1
carmine_btb_final,core_area_um2,36276.8
carmine_btb_final,die_area_um2,37986.5
carmine_btb_final,excepted_endpoints,248
carmine_btb_final,exceptions,29
carmine_btb_final,hold_slack_ns,0.010318
carmine_btb_final,max_delays_ns,1.071
carmine_btb_final,period_ns,1.071
carmine_btb_final,power_mw,63.9808
carmine_btb_final,setup_slack_ns,0.056797
carmine_btb_final,synth_cells,48978
carmine_btb_final,timed_endpoints,60400
carmine_btb_final,utilization_pct,42.9888
carmine_btb_final,wire_length_um,784165
carmine_btb_final_eco1,bench_cycles,13841
carmine_btb_final_eco1,bench_l0_bubbles,0
carmine_btb_final_eco1,bench_lookups_per_cycle,2
carmine_btb_final_eco1,cell_area_um2,10245.1
carmine_btb_final_eco1,core_area_um2,36276.8
carmine_btb_final_eco1,die_area_um2,37986.5
carmine_btb_final_eco1,excepted_endpoints,248
carmine_btb_final_eco1,exceptions,29
carmine_btb_final_eco1,hold_slack_ns,0.010318
carmine_btb_final_eco1,max_delays_ns,1.071
carmine_btb_final_eco1,period_ns,1.071
carmine_btb_final_eco1,power_mw,63.984
carmine_btb_final_eco1,setup_slack_ns,0.057624
carmine_btb_final_eco1,synth_cells,49643
carmine_btb_final_eco1,timed_endpoints,60405
carmine_btb_final_eco1,utilization_pct,42.9888
carmine_btb_final_eco1,wire_length_um,784557

name,figure,value
carmine_btb,bench_cycles,13841
carmine_btb,bench_l0_bubbles,0
carmine_btb,bench_lookups_per_cycle,2
carmine_btb,cell_area_um2,9625.72
carmine_btb,core_area_um2,36276.8
carmine_btb,die_area_um2,37986.5
carmine_btb,excepted_endpoints,224
carmine_btb,exceptions,22
carmine_btb,hold_slack_ns,0.008017
carmine_btb,max_delays_ns,1.071
carmine_btb,period_ns,1.071
carmine_btb,power_mw,62.8861
carmine_btb,setup_slack_ns,0.056523
carmine_btb,synth_cells,46056
carmine_btb,timed_endpoints,46874
carmine_btb,wire_length_um,732987
carmine_btb_compact,bench_cycles,13841
carmine_btb_compact,bench_l0_bubbles,0
carmine_btb_compact,bench_lookups_per_cycle,2
carmine_btb_compact,cell_area_um2,10041.6
carmine_btb_compact,core_area_um2,33972.9
carmine_btb_compact,die_area_um2,35628
carmine_btb_compact,excepted_endpoints,224
carmine_btb_compact,exceptions,22
carmine_btb_compact,hold_slack_ns,0.00627
carmine_btb_compact,max_delays_ns,1.071
carmine_btb_compact,period_ns,1.071
carmine_btb_compact,power_mw,64.1773
carmine_btb_compact,setup_slack_ns,0.033872
carmine_btb_compact,synth_cells,46056
carmine_btb_compact,timed_endpoints,46874
carmine_btb_compact,utilization_pct,46.4784
carmine_btb_compact,wire_length_um,890670
carmine_btb_compact_final,bench_cycles,13841
carmine_btb_compact_final,bench_l0_bubbles,0
carmine_btb_compact_final,bench_lookups_per_cycle,2
carmine_btb_compact_final,cell_area_um2,10236.5
carmine_btb_compact_final,core_area_um2,33972.9
carmine_btb_compact_final,die_area_um2,35628
carmine_btb_compact_final,excepted_endpoints,248
carmine_btb_compact_final,exceptions,30
carmine_btb_compact_final,hold_slack_ns,0.008369
carmine_btb_compact_final,max_delays_ns,1.071
carmine_btb_compact_final,period_ns,1.071
carmine_btb_compact_final,power_mw,64.3696
carmine_btb_compact_final,setup_slack_ns,0.034194
carmine_btb_compact_final,synth_cells,49058
carmine_btb_compact_final,timed_endpoints,48654
carmine_btb_compact_final,utilization_pct,47.3807
carmine_btb_compact_final,wire_length_um,800595
carmine_btb_fast,bench_cycles,13848
carmine_btb_fast,bench_l0_bubbles,0
carmine_btb_fast,bench_lookups_per_cycle,1.99
carmine_btb_fast,cell_area_um2,10472.4
carmine_btb_fast,core_area_um2,36276.8
carmine_btb_fast,die_area_um2,37986.5
carmine_btb_fast,excepted_endpoints,248
carmine_btb_fast,exceptions,30
carmine_btb_fast,hold_slack_ns,0.007148
carmine_btb_fast,max_delays_ns,0.9375
carmine_btb_fast,period_ns,0.9375
carmine_btb_fast,power_mw,73.1219
carmine_btb_fast,setup_slack_ns,0.009031
carmine_btb_fast,synth_cells,49714
carmine_btb_fast,timed_endpoints,48654
carmine_btb_fast,utilization_pct,43.9426
carmine_btb_fast,wire_length_um,897407
carmine_btb_final,bench_cycles,13841
carmine_btb_final,bench_l0_bubbles,0
carmine_btb_final,bench_lookups_per_cycle,2
carmine_btb_final,cell_area_um2,10255.7
carmine_btb_final,core_area_um2,36276.8
carmine_btb_final,die_area_um2,37986.5
carmine_btb_final,excepted_endpoints,248
carmine_btb_final,exceptions,30
carmine_btb_final,hold_slack_ns,0.012044
carmine_btb_final,max_delays_ns,1.071
carmine_btb_final,period_ns,1.071
carmine_btb_final,power_mw,63.6906
carmine_btb_final,setup_slack_ns,0.057495
carmine_btb_final,synth_cells,49058
carmine_btb_final,timed_endpoints,48654
carmine_btb_final,utilization_pct,43.0335
carmine_btb_final,wire_length_um,774796
carmine_btb_final_eco1,bench_cycles,13841
carmine_btb_final_eco1,bench_l0_bubbles,0
carmine_btb_final_eco1,bench_lookups_per_cycle,2
carmine_btb_final_eco1,cell_area_um2,10255.7
carmine_btb_final_eco1,core_area_um2,36276.8
carmine_btb_final_eco1,die_area_um2,37986.5
carmine_btb_final_eco1,excepted_endpoints,248
carmine_btb_final_eco1,exceptions,30
carmine_btb_final_eco1,hold_slack_ns,0.012044
carmine_btb_final_eco1,max_delays_ns,1.071
carmine_btb_final_eco1,period_ns,1.071
carmine_btb_final_eco1,power_mw,63.6937
carmine_btb_final_eco1,setup_slack_ns,0.059065
carmine_btb_final_eco1,synth_cells,49014
carmine_btb_final_eco1,timed_endpoints,48658
carmine_btb_final_eco1,utilization_pct,43.0335
carmine_btb_final_eco1,wire_length_um,775096

name,figure,value
citrine_ibc,bench_candidates_per_kcycle,978
citrine_ibc,bench_coding_candidates_per_kcycle,953
citrine_ibc,bench_cycles,5314
citrine_ibc,cell_area_um2,5972.68
citrine_ibc,core_area_um2,24627.1
citrine_ibc,die_area_um2,25329.1
citrine_ibc,excepted_endpoints,208
citrine_ibc,exceptions,25
citrine_ibc,hold_slack_ns,0.005493
citrine_ibc,max_delays_ns,1
citrine_ibc,period_ns,1
citrine_ibc,power_mw,62.2248
citrine_ibc,setup_slack_ns,0.041282
citrine_ibc,synth_cells,33900
citrine_ibc,timed_endpoints,42260
citrine_ibc,wire_length_um,314117
citrine_ibc_fast,bench_candidates_per_kcycle,978
citrine_ibc_fast,bench_coding_candidates_per_kcycle,953
citrine_ibc_fast,bench_cycles,5314
citrine_ibc_fast,cell_area_um2,6047.7
citrine_ibc_fast,core_area_um2,24627.1
citrine_ibc_fast,die_area_um2,25329.1
citrine_ibc_fast,excepted_endpoints,208
citrine_ibc_fast,exceptions,25
citrine_ibc_fast,hold_slack_ns,0.013246
citrine_ibc_fast,max_delays_ns,0.833
citrine_ibc_fast,period_ns,0.833
citrine_ibc_fast,power_mw,74.1509
citrine_ibc_fast,setup_slack_ns,0.02181
citrine_ibc_fast,synth_cells,34966
citrine_ibc_fast,timed_endpoints,42260
citrine_ibc_fast,wire_length_um,310901

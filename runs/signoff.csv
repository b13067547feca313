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
citrine_ibc_clip,bench_candidates_per_kcycle,978
citrine_ibc_clip,bench_coding_candidates_per_kcycle,953
citrine_ibc_clip,bench_cycles,5314
citrine_ibc_clip,cell_area_um2,5979
citrine_ibc_clip,core_area_um2,24627.1
citrine_ibc_clip,die_area_um2,25329.1
citrine_ibc_clip,excepted_endpoints,208
citrine_ibc_clip,exceptions,25
citrine_ibc_clip,hold_slack_ns,0.005122
citrine_ibc_clip,max_delays_ns,1
citrine_ibc_clip,period_ns,1
citrine_ibc_clip,power_mw,62.2335
citrine_ibc_clip,setup_slack_ns,0.041282
citrine_ibc_clip,synth_cells,33922
citrine_ibc_clip,timed_endpoints,42285
citrine_ibc_clip,wire_length_um,314738
citrine_ibc_eco,bench_candidates_per_kcycle,978
citrine_ibc_eco,bench_coding_candidates_per_kcycle,953
citrine_ibc_eco,bench_cycles,5314
citrine_ibc_eco,cell_area_um2,5976.2
citrine_ibc_eco,core_area_um2,24627.1
citrine_ibc_eco,die_area_um2,25329.1
citrine_ibc_eco,excepted_endpoints,208
citrine_ibc_eco,exceptions,25
citrine_ibc_eco,hold_slack_ns,0.005539
citrine_ibc_eco,max_delays_ns,1
citrine_ibc_eco,period_ns,1
citrine_ibc_eco,power_mw,62.2261
citrine_ibc_eco,setup_slack_ns,0.041282
citrine_ibc_eco,synth_cells,33914
citrine_ibc_eco,timed_endpoints,42265
citrine_ibc_eco,wire_length_um,314544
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
citrine_ibc_fast_clip,bench_candidates_per_kcycle,978
citrine_ibc_fast_clip,bench_coding_candidates_per_kcycle,953
citrine_ibc_fast_clip,bench_cycles,5314
citrine_ibc_fast_clip,cell_area_um2,6053.09
citrine_ibc_fast_clip,core_area_um2,24627.1
citrine_ibc_fast_clip,die_area_um2,25329.1
citrine_ibc_fast_clip,excepted_endpoints,208
citrine_ibc_fast_clip,exceptions,25
citrine_ibc_fast_clip,hold_slack_ns,0.010536
citrine_ibc_fast_clip,max_delays_ns,0.833
citrine_ibc_fast_clip,period_ns,0.833
citrine_ibc_fast_clip,power_mw,74.1594
citrine_ibc_fast_clip,setup_slack_ns,0.021908
citrine_ibc_fast_clip,synth_cells,34840
citrine_ibc_fast_clip,timed_endpoints,42285
citrine_ibc_fast_clip,wire_length_um,311647
citrine_ibc_fast_eco,bench_candidates_per_kcycle,978
citrine_ibc_fast_eco,bench_coding_candidates_per_kcycle,953
citrine_ibc_fast_eco,bench_cycles,5314
citrine_ibc_fast_eco,cell_area_um2,6051.14
citrine_ibc_fast_eco,core_area_um2,24627.1
citrine_ibc_fast_eco,die_area_um2,25329.1
citrine_ibc_fast_eco,excepted_endpoints,208
citrine_ibc_fast_eco,exceptions,25
citrine_ibc_fast_eco,hold_slack_ns,0.013246
citrine_ibc_fast_eco,max_delays_ns,0.833
citrine_ibc_fast_eco,period_ns,0.833
citrine_ibc_fast_eco,power_mw,74.1521
citrine_ibc_fast_eco,setup_slack_ns,0.021908
citrine_ibc_fast_eco,synth_cells,35435
citrine_ibc_fast_eco,timed_endpoints,42265
citrine_ibc_fast_eco,wire_length_um,311424

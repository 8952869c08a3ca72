name,figure,value
rsb,bench_doorbells_per_kcycle,501.9
rsb,bench_idle_end_ns,4273
rsb,bench_idle_start_ns,509
rsb,bench_quarter_beats_per_kcycle,250.6
rsb,bench_quarter_end_ns,27549
rsb,bench_quarter_start_ns,512
rsb,bench_rx_beats_per_kcycle,1000
rsb,bench_workload_end_ns,45687
rsb,bench_workload_start_ns,512
rsb,cell_area_um2,13507
rsb,core_area_um2,57265.9
rsb,die_area_um2,59409.3
rsb,excepted_endpoints,15402
rsb,exceptions,8
rsb,hold_slack_ns,0.005509
rsb,max_delays_ns,10.9412
rsb,period_ns,0.941176
rsb,power_mw,103.278
rsb,setup_slack_ns,0.034637
rsb,synth_cells,68231
rsb,timed_endpoints,92434
rsb,wire_length_um,1.05057e+06
rsb_compact,bench_doorbells_per_kcycle,501.9
rsb_compact,bench_idle_end_ns,4273
rsb_compact,bench_idle_start_ns,509
rsb_compact,bench_quarter_beats_per_kcycle,250.6
rsb_compact,bench_quarter_end_ns,27549
rsb_compact,bench_quarter_start_ns,512
rsb_compact,bench_rx_beats_per_kcycle,1000
rsb_compact,bench_workload_end_ns,45687
rsb_compact,bench_workload_start_ns,512
rsb_compact,cell_area_um2,12805.1
rsb_compact,core_area_um2,48977.6
rsb_compact,die_area_um2,50961.4
rsb_compact,excepted_endpoints,7292
rsb_compact,exceptions,9
rsb_compact,hold_slack_ns,0.010589
rsb_compact,max_delays_ns,10.9412
rsb_compact,period_ns,0.941176
rsb_compact,power_mw,93.6621
rsb_compact,setup_slack_ns,0.03186
rsb_compact,synth_cells,60301
rsb_compact,timed_endpoints,95040
rsb_compact,wire_length_um,863241
rsb_eco1,bench_doorbells_per_kcycle,501.9
rsb_eco1,bench_idle_end_ns,4273
rsb_eco1,bench_idle_start_ns,509
rsb_eco1,bench_quarter_beats_per_kcycle,250.6
rsb_eco1,bench_quarter_end_ns,27549
rsb_eco1,bench_quarter_start_ns,512
rsb_eco1,bench_rx_beats_per_kcycle,1000
rsb_eco1,bench_workload_end_ns,45687
rsb_eco1,bench_workload_start_ns,512
rsb_eco1,cell_area_um2,12875.2
rsb_eco1,core_area_um2,57265.9
rsb_eco1,die_area_um2,59409.3
rsb_eco1,excepted_endpoints,7292
rsb_eco1,exceptions,9
rsb_eco1,hold_slack_ns,0.011611
rsb_eco1,max_delays_ns,10.9412
rsb_eco1,period_ns,0.941176
rsb_eco1,power_mw,96.4218
rsb_eco1,setup_slack_ns,0.039166
rsb_eco1,synth_cells,60301
rsb_eco1,timed_endpoints,95040
rsb_eco1,wire_length_um,1.00082e+06
rsb_fast,bench_doorbells_per_kcycle,501.9
rsb_fast,bench_idle_end_ns,3958
rsb_fast,bench_idle_start_ns,480
rsb_fast,bench_quarter_beats_per_kcycle,250.6
rsb_fast,bench_quarter_end_ns,25462
rsb_fast,bench_quarter_start_ns,482
rsb_fast,bench_rx_beats_per_kcycle,1000
rsb_fast,bench_workload_end_ns,42220
rsb_fast,bench_workload_start_ns,482
rsb_fast,cell_area_um2,12937.5
rsb_fast,core_area_um2,57265.9
rsb_fast,die_area_um2,59409.3
rsb_fast,excepted_endpoints,7246
rsb_fast,exceptions,9
rsb_fast,hold_slack_ns,0.010525
rsb_fast,max_delays_ns,10.8696
rsb_fast,period_ns,0.869565
rsb_fast,power_mw,105.349
rsb_fast,setup_slack_ns,0.031869
rsb_fast,synth_cells,60243
rsb_fast,timed_endpoints,94942
rsb_fast,wire_length_um,1.01205e+06
rsb_st256,bench_doorbells_per_kcycle,501.9
rsb_st256,bench_idle_end_ns,4273
rsb_st256,bench_idle_start_ns,509
rsb_st256,bench_quarter_beats_per_kcycle,250.6
rsb_st256,bench_quarter_end_ns,27549
rsb_st256,bench_quarter_start_ns,512
rsb_st256,bench_rx_beats_per_kcycle,1000
rsb_st256,bench_workload_end_ns,45687
rsb_st256,bench_workload_start_ns,512
rsb_st256,cell_area_um2,12776.6
rsb_st256,core_area_um2,48977.6
rsb_st256,die_area_um2,50961.4
rsb_st256,excepted_endpoints,7268
rsb_st256,exceptions,9
rsb_st256,hold_slack_ns,0.011754
rsb_st256,max_delays_ns,10.9412
rsb_st256,period_ns,0.941176
rsb_st256,power_mw,92.1815
rsb_st256,setup_slack_ns,0.029048
rsb_st256,synth_cells,60166
rsb_st256,timed_endpoints,94662
rsb_st256,wire_length_um,798044

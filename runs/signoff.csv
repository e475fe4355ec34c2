name,figure,value
fulmar_dae,bench_bist_cycles,15366
fulmar_dae,bench_fix_latency_cycles,25813
fulmar_dae,bench_ingest_latency_cycles,825
fulmar_dae,bench_set_period_cycles,15978
fulmar_dae,bench_window_end_ns,66675.3
fulmar_dae,bench_window_start_ns,16728.1
fulmar_dae,cell_area_um2,30712.5
fulmar_dae,core_area_um2,85466.3
fulmar_dae,die_area_um2,88080.9
fulmar_dae,excepted_endpoints,3444
fulmar_dae,exceptions,23
fulmar_dae,hold_slack_ns,-0.032712
fulmar_dae,max_delays_ns,17.2916
fulmar_dae,period_ns,1.0416
fulmar_dae,power_mw,24.9791
fulmar_dae,setup_slack_ns,-0.155243
fulmar_dae,synth_cells,219158
fulmar_dae,timed_endpoints,140718
fulmar_dae,wire_length_um,1.81921e+06

name,figure,value
sgm_engine,bench_cycles,62009
sgm_engine,bench_cycles_per_pixel,6
sgm_engine,bench_latency_cycles,420
sgm_engine,bench_latency_spread_cycles,0
sgm_engine,bench_result_gap_cycles,6
sgm_engine,cell_area_um2,9645.78
sgm_engine,core_area_um2,62361
sgm_engine,die_area_um2,64668.1
sgm_engine,excepted_endpoints,984
sgm_engine,exceptions,10
sgm_engine,hold_slack_ns,0.01002
sgm_engine,max_delays_ns,24.1834
sgm_engine,period_ns,0.8417
sgm_engine,power_mw,126.821
sgm_engine,setup_slack_ns,0.108039
sgm_engine,synth_cells,44410
sgm_engine,throughput_mpixel_s,198.012
sgm_engine,timed_endpoints,61850
sgm_engine,wire_length_um,567131
sgm_engine_compact,bench_cycles,62009
sgm_engine_compact,bench_cycles_per_pixel,6
sgm_engine_compact,bench_latency_cycles,420
sgm_engine_compact,bench_latency_spread_cycles,0
sgm_engine_compact,bench_result_gap_cycles,6
sgm_engine_compact,cell_area_um2,9615.58
sgm_engine_compact,core_area_um2,50813.7
sgm_engine_compact,die_area_um2,52838.4
sgm_engine_compact,excepted_endpoints,984
sgm_engine_compact,exceptions,10
sgm_engine_compact,hold_slack_ns,0.00608
sgm_engine_compact,ir_drop_with_chip_pct,2.27051
sgm_engine_compact,max_delays_ns,24.1834
sgm_engine_compact,period_ns,0.8417
sgm_engine_compact,power_mw,128.544
sgm_engine_compact,setup_slack_ns,0.11053
sgm_engine_compact,synth_cells,44355
sgm_engine_compact,throughput_mpixel_s,198.012
sgm_engine_compact,timed_endpoints,61854
sgm_engine_compact,wire_length_um,612315
sgm_engine_eco,bench_cycles,62009
sgm_engine_eco,bench_cycles_per_pixel,6
sgm_engine_eco,bench_latency_cycles,420
sgm_engine_eco,bench_latency_spread_cycles,0
sgm_engine_eco,bench_result_gap_cycles,6
sgm_engine_eco,cell_area_um2,9650.68
sgm_engine_eco,core_area_um2,62361
sgm_engine_eco,die_area_um2,64668.1
sgm_engine_eco,excepted_endpoints,984
sgm_engine_eco,exceptions,10
sgm_engine_eco,hold_slack_ns,0.01002
sgm_engine_eco,max_delays_ns,24.1834
sgm_engine_eco,period_ns,0.8417
sgm_engine_eco,power_mw,126.823
sgm_engine_eco,setup_slack_ns,0.108039
sgm_engine_eco,synth_cells,44355
sgm_engine_eco,throughput_mpixel_s,198.012
sgm_engine_eco,timed_endpoints,61854
sgm_engine_eco,wire_length_um,567314
sgm_engine_fast,bench_cycles,62028
sgm_engine_fast,bench_cycles_per_pixel,6
sgm_engine_fast,bench_latency_cycles,420
sgm_engine_fast,bench_latency_spread_cycles,0
sgm_engine_fast,bench_result_gap_cycles,6
sgm_engine_fast,cell_area_um2,10339
sgm_engine_fast,core_area_um2,62361
sgm_engine_fast,die_area_um2,64668.1
sgm_engine_fast,excepted_endpoints,984
sgm_engine_fast,exceptions,10
sgm_engine_fast,hold_slack_ns,0.009163
sgm_engine_fast,ir_drop_with_chip_pct,2.41975
sgm_engine_fast,max_delays_ns,23.8468
sgm_engine_fast,period_ns,0.6734
sgm_engine_fast,power_mw,162.062
sgm_engine_fast,setup_slack_ns,0.020893
sgm_engine_fast,synth_cells,46059
sgm_engine_fast,throughput_mpixel_s,247.5
sgm_engine_fast,timed_endpoints,61854
sgm_engine_fast,wire_length_um,566270
sgm_engine_spare,bench_cycles,62009
sgm_engine_spare,bench_cycles_per_pixel,6
sgm_engine_spare,bench_latency_cycles,420
sgm_engine_spare,bench_latency_spread_cycles,0
sgm_engine_spare,bench_result_gap_cycles,6
sgm_engine_spare,cell_area_um2,9766.95
sgm_engine_spare,core_area_um2,62361
sgm_engine_spare,die_area_um2,64668.1
sgm_engine_spare,excepted_endpoints,984
sgm_engine_spare,exceptions,10
sgm_engine_spare,hold_slack_ns,0.010014
sgm_engine_spare,max_delays_ns,24.1834
sgm_engine_spare,period_ns,0.8417
sgm_engine_spare,power_mw,127.175
sgm_engine_spare,release_1_1_nets_rerouted,42
sgm_engine_spare,setup_slack_ns,0.107787
sgm_engine_spare,synth_cells,44355
sgm_engine_spare,throughput_mpixel_s,198.012
sgm_engine_spare,timed_endpoints,61854
sgm_engine_spare,wire_length_um,569163

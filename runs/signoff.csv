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

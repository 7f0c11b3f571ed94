name,figure,value
pyxis_bt,bench_acquisition_error_units,1324
pyxis_bt,bench_acquisition_rate_units,1536
pyxis_bt,bench_alternating_256_16_cycles,10843
pyxis_bt,bench_alternating_256_32_cycles,11392
pyxis_bt,bench_alternating_48_16_cycles,2523
pyxis_bt,bench_alternating_stall_lost_cycles,110
pyxis_bt,bench_beam_edge_boundaries,75
pyxis_bt,bench_random_groups_cycles,11651
pyxis_bt,bench_reacquire_sweeps,255
pyxis_bt,bench_sweep_cycles,1024
pyxis_bt,cell_area_um2,12606.9
pyxis_bt,core_area_um2,38816.8
pyxis_bt,die_area_um2,40579.5
pyxis_bt,excepted_endpoints,166
pyxis_bt,exceptions,10
pyxis_bt,hold_slack_ns,0.008482
pyxis_bt,max_delays_ns,1.25
pyxis_bt,period_ns,1.25
pyxis_bt,power_mw,63.8036
pyxis_bt,setup_slack_ns,0.016203
pyxis_bt,synth_cells,82189
pyxis_bt,timed_endpoints,58730
pyxis_bt,wire_length_um,541743
pyxis_bt,workload_power_mw,33.6756

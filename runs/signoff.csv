name,figure,value
pyxis_bt,bench_beam_edge_boundaries,75
pyxis_bt,bench_sweep_cycles,1024
pyxis_bt,cell_area_um2,12091.8
pyxis_bt,core_area_um2,38816.8
pyxis_bt,die_area_um2,40579.5
pyxis_bt,excepted_endpoints,166
pyxis_bt,exceptions,10
pyxis_bt,hold_slack_ns,0.008441
pyxis_bt,max_delays_ns,1.25
pyxis_bt,period_ns,1.25
pyxis_bt,power_mw,33.1729
pyxis_bt,setup_slack_ns,0.021242
pyxis_bt,synth_cells,79872
pyxis_bt,timed_endpoints,56842
pyxis_bt,wire_length_um,504595

name,figure,value
pyxis_bt,bench_sweep_cycles,1024
pyxis_bt,cell_area_um2,12814.2
pyxis_bt,core_area_um2,38816.8
pyxis_bt,die_area_um2,40579.5
pyxis_bt,excepted_endpoints,166
pyxis_bt,exceptions,10
pyxis_bt,hold_slack_ns,0.003616
pyxis_bt,max_delays_ns,1.25
pyxis_bt,period_ns,1.25
pyxis_bt,power_mw,63.5987
pyxis_bt,setup_slack_ns,0.021215
pyxis_bt,synth_cells,79500
pyxis_bt,timed_endpoints,56838
pyxis_bt,wire_length_um,540142
pyxis_bt_beam_edge,bench_beam_edge_boundaries,75
pyxis_bt_beam_edge,bench_sweep_cycles,1024
pyxis_bt_beam_edge,cell_area_um2,12816
pyxis_bt_beam_edge,core_area_um2,38816.8
pyxis_bt_beam_edge,die_area_um2,40579.5
pyxis_bt_beam_edge,excepted_endpoints,166
pyxis_bt_beam_edge,exceptions,10
pyxis_bt_beam_edge,hold_slack_ns,0.003787
pyxis_bt_beam_edge,max_delays_ns,1.25
pyxis_bt_beam_edge,period_ns,1.25
pyxis_bt_beam_edge,power_mw,63.6023
pyxis_bt_beam_edge,setup_slack_ns,0.015223
pyxis_bt_beam_edge,synth_cells,79921
pyxis_bt_beam_edge,timed_endpoints,56838
pyxis_bt_beam_edge,wire_length_um,540224

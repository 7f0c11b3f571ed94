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

# lower layers carry the pin access of every row, so global routing leaves them more room and moves
# long wires up to M4 to M6, which the routed run p10 left mostly free
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# hold repair with delay cells
# the stage sets the platform's dont_use list again after this file, which bars the delay cells (HB*). With buffers
# alone the repair after global routing stopped at -19.9 ps in run p11, so the delay cells are let in just before it
if {[info procs flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
}
proc repair_timing_helper {args} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  flow_repair_timing_helper {*}$args
}

# lower layers carry the pin access of every row, so global routing leaves them more room and moves
# long wires up to M4 to M6, which the routed run p10 left mostly free. The reroute after the stage's slew repair
# needs some headroom on M2 and M3 as well: at 0.55 and 0.4 it ended in congestion in run p23, whose first route had
# needed 12 of 30 extra iterations to clear an overflow at the clock roots of the report FIFO's 64 entries
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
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

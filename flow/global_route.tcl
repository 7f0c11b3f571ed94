# lower layers carry the pin access of every row, so global routing leaves them more room and moves
# long wires up to M4 to M6, which the routed run p10 left mostly free
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15


# memories on the tree
# each macro's own clock gate joins the net at the clock pin of its wrapper's input clock gate, and drives the
# macro's pin. The address and write data registers behind the input gate then launch after the macro's edge, so
# the macro's inputs meet hold with few buffers and keep most of a cycle for setup.
# the gate stands beside the macro's pin, because the pin lies at the far corner of the macro, up to 30 um from the
# gate's leaf, and reached it with a 105 ps edge at SS in run p11. It is the strongest ICG, whose edge into the pin
# comes as early as that of the BUFx12f that drove the pin up to release 1.3 (20.2 against 20.4 ps into 30 fF at
# FF), so the macro keeps its lead over its input registers. An ICGx1 there would give the pin an edge of over 200 ps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst_name $::memory_clocks {
  set wrapper [string range $inst_name 0 end-[string length u_macro]]
  set input_gate [$block findInst ${wrapper}u_input_gate.u_cell]
  if {$input_gate eq "NULL"} {
    utl::error FLW 30 "no input clock gate beside $inst_name"
  }
  set net [[$input_gate findITerm CLK] getNet]
  set memory_gate [$block findInst ${wrapper}u_macro_gate.u_cell]
  $memory_gate swapMaster $memory_gate_master
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  $memory_gate setLocation [expr {$pin_x - [$memory_gate_master getWidth]}] $pin_y
  $memory_gate setPlacementStatus PLACED
  [$memory_gate findITerm CLK] connect $net
  set gated [[$memory_gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  $clock_pin connect $gated
  puts "clock tree: $inst_name on [$net getName] through [$memory_gate getName]"
}
detailed_placement

# port budgets follow the tree
# the constraints take the ports' budgets from the mean clock arrival once the tree is built, so they are read
# again here and timing is repaired against them rather than against ideal clocks. The clock nets' parasitics
# are estimated first, since the reference register is picked by its arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PYXIS_SDC)
estimate_parasitics -placement

# slow clock pins
# a few sinks hang on a trunk, or on a leaf of a small gated tree that spans the core (the sched_clk registers,
# 107 um tall), and the routed edge there runs well over the estimate. Each group of such pins within 15 um of
# each other gets a buffer at its centre, fed from the same net. The limit is 60 ps at TT, and 40 ps at SS in this
# estimate leaves room for the routing
check_placement
set slow_limit 40
set group_span [expr {15.0 * $dbu}]
set slow_groups {}
foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
  if {[get_property $pin slew_max] <= $slow_limit} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set placed 0
  for {set index 0} {$index < [llength $slow_groups]} {incr index} {
    lassign [lindex $slow_groups $index] group_net group_x group_y members
    if {$group_net eq $net_name && abs($group_x - $x) <= $group_span && abs($group_y - $y) <= $group_span} {
      lappend members [list $x $y [get_full_name $pin]]
      lset slow_groups $index [list $group_net $group_x $group_y $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend slow_groups [list $net_name $x $y [list [list $x $y [get_full_name $pin]]]]
  }
}
set sink_buffers 0
foreach group $slow_groups {
  set members [lindex $group 3]
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap member $members {lindex $member 2}] \
    -location $location -buffer_name clock_sink_buffer_$sink_buffers -net_name clock_sink_net_$sink_buffers
  # insert_buffer adds a number to the net's name, so the new net is found from a load pin
  set sink_net [[sta::sta_to_db_pin [get_pins [lindex $members 0 2]]] getNet]
  $sink_net setSigType CLOCK
  incr sink_buffers
}
puts "clock tree: $sink_buffers buffers for slow clock pins"
estimate_parasitics -placement

# hold buffers
# the delay cells (HB*) fall under the platform's bar on weak cells, and each one replaces several buffers
# at the macros' inputs, where every input needs about 50 ps of hold
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose

# supplies of the clock, repair and hold buffers
global_connect

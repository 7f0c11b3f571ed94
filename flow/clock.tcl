# memories on the tree
# each macro's own clock gate, swapped to the strongest ICG, stands beside the macro's pin and joins the net at the
# clock pin of its wrapper's input gate, where the BUFx12f that drove the pin up to release 1.3 stood. The pin lies at
# the far corner of the macro, up to 30 um from the gate's leaf. An ICGx1 there would give the 25 fF pin an edge of
# over 200 ps, while the ICGx8DC takes 15 ps at FF, as the BUFx12f did. The address and write data registers behind the
# input gate then launch after the macro's edge, so the macro's inputs meet its 50 ps of hold with few delay cells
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

# tree buffers sized for their load
# the builder puts BUFx24 at its own levels whatever they drive, mostly one to ten loads of 3 to 30 fF, and those
# buffers drew 9.5 mW of release 1.3.1's 10.2 mW of clock power. Each tree buffer takes the smallest size whose edge
# at every pin that it drives stays within 30 ps at SS in this estimate. The buffers are sized from the leaves towards
# the root, so that each one sees the inputs below it at their final size, and a second pass upsizes any whose load
# pins read slower than the limit once the buffers above them have shrunk
set tree_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L}
set tree_slew 30.0
set tree_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $tree_sizes $master] < 0} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $depth < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $tree_sizes [[[$driver getInst] getMaster] getName]] < 0} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  lappend tree_buffers [list $depth [$inst getName]]
}

proc resize_tree_buffer {inst_name size} {
  replace_cell [get_cells $inst_name] $size
  foreach pin [list $inst_name/A $inst_name/Y] {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $pin]]
  }
}

proc load_slew {inst_name} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins $inst_name/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set resized 0
foreach entry [lsort -integer -decreasing -index 0 $tree_buffers] {
  set inst_name [lindex $entry 1]
  set old_master [get_property [get_cells $inst_name] ref_name]
  foreach size $tree_sizes {
    resize_tree_buffer $inst_name $size
    if {[load_slew $inst_name] <= $tree_slew} {
      break
    }
  }
  if {$size ne $old_master} {
    incr resized
  }
}
set upsized 0
foreach entry [lsort -integer -increasing -index 0 $tree_buffers] {
  set inst_name [lindex $entry 1]
  set index [lsearch -exact $tree_sizes [get_property [get_cells $inst_name] ref_name]]
  while {[load_slew $inst_name] > $tree_slew && $index < [llength $tree_sizes] - 1} {
    incr index
    resize_tree_buffer $inst_name [lindex $tree_sizes $index]
    incr upsized
  }
}
puts "clock tree: [llength $tree_buffers] tree buffers, $resized resized for their load, $upsized steps up again"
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

# macro lead over the input registers
# with the tree sized, a macro fed from its input gate's leaf led its earliest input register by as little as 2 ps at
# FF, and 275 macro inputs took a hold cell (run p21's placement), where release 1.3.1's least lead at the tree stage
# was 27.2 ps. A macro that leads by less than 30 ps has its gate take its clock from one net further up the tree, at
# most twice
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc clock_sinks {pin} {
  set sinks {}
  set frontier [list $pin]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [get_nets -quiet -of_objects $current]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend frontier [get_pins -of_objects $cell -filter "direction==output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc macro_lead {wrapper} {
  set registers [clock_sinks [get_pins ${wrapper}u_input_gate.u_cell/GCLK]]
  lappend registers [get_pins ${wrapper}macro_enable\$_DFF_P_/CLK]
  set earliest [tcl::mathfunc::min {*}[lmap pin $registers {get_property $pin arrival_min_rise}]]
  return [expr {$earliest - [get_property [get_pins ${wrapper}u_macro/clk] arrival_min_rise]}]
}

set lead_target 30.0
set moved_gates 0
foreach inst_name $::memory_clocks {
  set wrapper [string range $inst_name 0 end-[string length u_macro]]
  set clock_input [[$block findInst ${wrapper}u_macro_gate.u_cell] findITerm CLK]
  for {set step 0} {$step < 2 && [macro_lead [plain $wrapper]] < $lead_target} {incr step} {
    set driver [[$clock_input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    $clock_input disconnect
    $clock_input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    incr moved_gates
  }
}
puts "clock tree: $moved_gates moves of macro gates up the tree"

# macro gates on trunks
# a net above a leaf can be a trunk that crosses the core, whose far end gave a macro gate an edge of up to 112 ps at
# SS. The gates whose edge is over 40 ps get a copy of the trunk's driver of their own, fed from the same net as the
# driver and placed at their centre, so that they keep the driver's arrival and get a short wire
set gate_slew_limit 40.0
set trunk_groups [dict create]
foreach inst_name $::memory_clocks {
  set wrapper [string range $inst_name 0 end-[string length u_macro]]
  set gate [$block findInst ${wrapper}u_macro_gate.u_cell]
  if {[get_property [get_pins [plain $wrapper]u_macro_gate.u_cell/CLK] slew_max] > $gate_slew_limit} {
    dict lappend trunk_groups [[[$gate findITerm CLK] getNet] getName] $gate
  }
}
set trunk_copies 0
foreach net_name [dict keys $trunk_groups] {
  set gates [dict get $trunk_groups $net_name]
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] "macro_trunk_buffer_$trunk_copies"]
  set xs [lmap gate $gates {lindex [$gate getLocation] 0}]
  set ys [lmap gate $gates {lindex [$gate getLocation] 1}]
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "macro_trunk_net_$trunk_copies"]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $copy_net
  }
  incr trunk_copies
}
puts "clock tree: $trunk_copies trunk drivers copied for macro gates"
detailed_placement
estimate_parasitics -placement
foreach inst_name $::memory_clocks {
  set wrapper [plain [string range $inst_name 0 end-[string length u_macro]]]
  puts [format "clock tree: %s leads its input registers by %.1f ps, gate edge %.1f ps" [plain $inst_name] \
    [macro_lead $wrapper] [get_property [get_pins ${wrapper}u_macro_gate.u_cell/CLK] slew_max]]
}

# hold buffers
# the delay cells (HB*) fall under the platform's bar on weak cells, and each one replaces several buffers
# at the macros' inputs, where every input needs about 50 ps of hold
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose

# supplies of the clock, repair and hold buffers
global_connect

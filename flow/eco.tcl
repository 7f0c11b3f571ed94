source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# extracted parasitics and constraints
# the final report's extraction of the start database is read, because extract_parasitics drops the detailed
# router's patches (sign-off's layout notes, routing) and this session routes again. The kit has one set of
# extraction rules, so both corners read the same file.
# the constraints come after the parasitics, because the port budgets count from a register picked by its clock
# arrival. Read before them, the pick rested on unloaded clock nets, and the ECO stage of run p13 timed scan_in[4]
# 18 ps better than sign-off did. The parasitics are read again after the port loads
set start_spef [file rootname $::env(ECO_START)].spef
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
set ::clock_tree_built 1
read_sdc $::env(PYXIS_SDC)
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# router state
# a full global_route here would drop every routed wire, so the router starts incrementally from the stored guides
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# slow clock edges
# a leaf whose sinks lie on both sides of a macro, a memory's clock pin at the far corner of its macro, or a clock
# gate at the far end of a trunk is routed around the macro or across the core and reaches those pins with a slow
# edge: run p21 left a clock gate's pin at 104 ps at SS. A clock buffer beside each group of slow pins within 15 um of
# each other, fed from their net, gives them a sharp edge again. The wires are corner independent, so the slow corner's
# slew stands for the typical one
set clock_slew_limit 50
set group_span [expr {15.0 * $dbu}]
set slow_groups {}
foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} {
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
# the legaliser that insert_buffer calls is set up by a placement check first
check_placement
set clock_buffers 0
set slow_pin_count 0
foreach group $slow_groups {
  set members [lindex $group 3]
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap member $members {lindex $member 2}] \
    -location $location -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
  incr clock_buffers
  incr slow_pin_count [llength $members]
}
puts "eco: $clock_buffers clock buffers for $slow_pin_count clock pins over $clock_slew_limit ps"

# output ports without a buffer
# the chains' last flops were joined to scan_out after the flow had buffered its ports
set port_buffers 0
foreach port [get_ports -filter "direction==output"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver_master ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[regexp {^(BUF|HB)} $driver_master]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
  incr port_buffers
}
puts "eco: $port_buffers output port buffers"

# input ports without a buffer
# the chains' first flops were joined to scan_in after the flow had buffered its ports
set input_buffers 0
foreach port [get_ports -filter "direction==input"] {
  if {[get_full_name $port] in {core_clk sched_clk}} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set loads {}
  set buffered 1
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
  }
  if {$buffered || [llength $loads] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_input_$input_buffers -net_name eco_input_net_$input_buffers
  incr input_buffers
}
puts "eco: $input_buffers input port buffers"

# output buffers beside their pins
# the timing models leave out the wire between an output's buffer and its pin, which made rpt_tdata[49]'s
# clock-to-output 2.12 ps slower in the block than in its model in run p12 (6.3 um of wire). Each output buffer more
# than 3 um from its pin is moved to the core edge beside the pin, which lies 2.2 um inside the die, and legalised with
# the new cells
set core [$block getCoreArea]
set moved_buffers 0
foreach port [get_ports -filter "direction==output"] {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= 3 * $dbu} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set target_y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $target_x $target_y
    incr moved_buffers
  }
}
puts "eco: $moved_buffers output buffers moved beside their pins"

# port registers of core_clk
# sign-off holds each port register's clock arrival within 62.5 ps of the mean of its clock's port registers at SS.
# The chains start and end wherever their order puts them, and run p24 started and ended four of them on report FIFO
# words, whose clocks pass the entry's gate and three buffer levels below it (69.1 ps over the mean in sign-off,
# 101 ps in this session's reading). Each core_clk register that arrives more than 40 ps after the mean moves its
# clock pin up its buffer chain, one level at a time, never past a clock gate. The early reset's register, which
# drives meas_tready through logic, came 67.2 ps before the mean once those had moved (sign-off on p24's database
# after this step), so a register more than 40 ps early gets a clock buffer in front of its pin, at most two.
# A pin never moves onto a net that a clock gate drives: two levels up, a report FIFO word's pin hung on the output
# of its entry's ICGx1 gate, and in run p25 the long wires to the moved pins slowed that gate's edge to 224.5 ps at
# SS, so the pins read 120.7 ps of slew at TT unbuffered and arrived 82.3 ps after the mean at SS behind a BUFx4f.
# One level up, the pin stays on a clock buffer's net.
# A net whose loads already see more than 45 ps at SS is split before a pin moves onto it: in run p25 the root net of
# FIFO entry 34, 70 um wide, read 56.4 ps before the move, and the pin moved onto it read 61.0 ps at TT in sign-off.
# A second buffer of the driver's master, fed from the same net, takes the loads on the pin's side, and stands at
# their centre: placed beside the driver in run p26, it left the moved pin 46 um of wire and 62.1 ps at SS. An ICGx1
# then drives two such buffers, so it becomes an ICGx4, which keeps the entry's edge where it was
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {core_clk sched_clk scan_en} || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] $inst
        }
      }
    }
  }

  # an output's registers are the startpoints of its paths, read off the paths before any other query
  set names {}
  foreach port [get_ports -filter "direction==output"] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100 \
        -unique_paths_to_endpoint] {
      lappend names [get_full_name [get_property $path startpoint]]
    }
  }
  foreach name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] $inst
    }
  }
  return $registers
}

# late arrival of a pin, in ps
proc arrival {inst pin_name} {
  return [get_property [get_pins "[string map {\\ {}} [$inst getName]]/$pin_name"] arrival_max_rise]
}

proc load_slew {net} {
  set slew 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

proc split_clock_net {block net driver side_x side_y index} {
  set input_net [[$driver findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    }
  }
  set master [$driver getMaster]
  set buffer [odb::dbInst_create $block $master eco_split_$index]
  set split_net [odb::dbNet_create $block eco_split_net_$index]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $split_net
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set xs [list $side_x]
  set ys [list $side_y]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal] && ($x - $driver_x) * ($side_x - $driver_x) > 0} {
      $iterm disconnect
      $iterm connect $split_net
      lappend xs $x
      lappend ys $y
    }
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  global_connect
  return $split_net
}

set port_registers [port_registers $block]
set arrivals [dict create]
dict for {name inst} $port_registers {
  set clocks [lmap clock [get_property [get_pins "[string map {\\ {}} $name]/CLK"] clocks] {get_property $clock name}]
  if {$clocks eq "core_clk"} {
    dict set arrivals $name [arrival $inst CLK]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set late_limit [expr {$mean_arrival + 40}]
set early_limit [expr {$mean_arrival - 40}]
set moved_clock_nets [dict create]
set moved_registers 0
set port_clock_buffers 0
set split_slew_limit 45
set split_nets 0
dict for {name arrival} $arrivals {
  set inst [dict get $port_registers $name]
  set clock_pin [$inst findITerm CLK]
  set levels 0
  while {$arrival > $late_limit} {
    set net [$clock_pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    set parent_driver NULL
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
      }
    }
    if {$parent_driver eq "NULL" || ![regexp {^BUF} [[$parent_driver getMaster] getName]]} {
      break
    }
    set parent_slew [load_slew $parent]
    if {$parent_slew > $split_slew_limit} {
      dict set moved_clock_nets [$parent getName] $parent
      puts [format "eco: net %s split for %s, its loads up to %.1f ps" [$parent getName] $name $parent_slew]
      lassign [$clock_pin getAvgXY] found pin_x pin_y
      set parent [split_clock_net $block $parent $parent_driver $pin_x $pin_y $split_nets]
      incr split_nets
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    dict set moved_clock_nets [$net getName] $net
    dict set moved_clock_nets [$parent getName] $parent
    set arrival [arrival $driver A]
    incr levels
  }
  if {$levels} {
    incr moved_registers
    puts [format "eco: %s clock pin moved up %d levels, arrival %.1f ps, port register mean %.1f ps" $name $levels \
      [arrival $inst CLK] $mean_arrival]
  }

  set buffers 0
  while {$arrival < $early_limit && $buffers < 2} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[string map {\\ {}} $name]/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port_clock_$port_clock_buffers -net_name eco_port_clock_net_$port_clock_buffers
    incr port_clock_buffers
    incr buffers
    set arrival [arrival $inst CLK]
  }
  if {$buffers} {
    puts [format "eco: %s given %d clock buffers, arrival %.1f ps, port register mean %.1f ps" $name $buffers \
      $arrival $mean_arrival]
  }
}
puts [format "eco: %d core_clk port registers, mean arrival %.1f ps, %d clock pins moved up, %d clock buffers, %d nets split" \
  [dict size $arrivals] $mean_arrival $moved_registers $port_clock_buffers $split_nets]

# repair
# hold may use the delay cells, as in the tree stage. Slews within 10% of the limit are repaired too, since
# sign-off's derated slews read a little higher than the flow's
# hold is repaired to 9 ps, since sign-off is held to 6 ps at FF, and release 1.3.1, repaired to 5 ps here, ended at
# 4.04 ps in this session's last extraction and at 3.79 ps in sign-off's
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
set hold_margin 9
repair_timing -hold -hold_margin $hold_margin -verbose

# endpoints under the hold margin with the setup slack for a delay cell
# every endpoint is read off the paths before any setup slack is asked for, because that query starts a new search
# and frees the paths: run p24's session crashed on the second path after the route
proc late_hold_pins {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_property $path endpoint]
  }
  set pins {}
  foreach pin $ends {
    if {[get_property $pin slack_max] > 150 && [get_cells -quiet -of_objects $pin] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# last hold misses
# repair_timing can leave a few endpoints (RSZ-0064), so a delay cell goes in front of each pin that is still under
# the margin and has the setup slack for it
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  set pins [late_hold_pins $hold_margin]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_full_name $pin] -location $location \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
}
puts "eco: $inserted delay cells in front of hold misses"

# placement of the new, resized and moved cells
# the others are locked, so that only these move
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the changed nets
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $moved_clock_nets {
  dict set changed $name $net
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $changed] nets routed again"

# an unchanged database keeps its wires
set reroute [expr {[dict size $changed] > 0}]

# wire ends on tile edges
# the router works in tiles of seven gcells, from the grid's origin in its first pass and shifted by two and by
# five gcells in the next two, and takes each end of a routed wire inside a tile that lies on a pin of its net as
# that pin's connection. The last route split its wires at those edges, so a pin across an edge with its access
# point in the next tile stops the router with DRT-1231 (in the first pass on p11, in the third on p12). These
# nets lose their wires too and are routed again from their guides
if {$reroute} {
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] origin_x count_x step_x
  lassign [$grid getGridPatternY 0] origin_y count_y step_y
  set tile_x [expr {7 * $step_x}]
  set tile_y [expr {7 * $step_y}]
  set edge_nets [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] inst_x inst_y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set edges_x {}
      set edges_y {}
      foreach shift {0 2 5} {
        set start_x [expr {$origin_x - $shift * $step_x}]
        set first [expr {$start_x + ([$box xMin] - $start_x + $tile_x - 1) / $tile_x * $tile_x}]
        for {set x $first} {$x <= [$box xMax]} {incr x $tile_x} {
          lappend edges_x $x
        }
        set start_y [expr {$origin_y - $shift * $step_y}]
        set first [expr {$start_y + ([$box yMin] - $start_y + $tile_y - 1) / $tile_y * $tile_y}]
        for {set y $first} {$y <= [$box yMax]} {incr y $tile_y} {
          lappend edges_y $y
        }
      }
      if {$edges_x eq "" && $edges_y eq ""} {
        continue
      }
      set access_x {}
      set access_y {}
      foreach access_point [$iterm getPrefAccessPoints] {
        lassign [$access_point getPoint] x y
        lappend access_x [expr {$inst_x + $x}]
        lappend access_y [expr {$inst_y + $y}]
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y
        } else {
          continue
        }
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        if {($x in $edges_x && $x ni $access_x) || ($y in $edges_y && $y ni $access_y)} {
          dict set edge_nets [$net getName] $net
          puts "eco: wire end on a tile edge at $x $y, [$inst getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
    }
  }
  dict for {name net} $edge_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $edge_nets] nets with a wire end on a tile edge routed again"
}
global_route -end_incremental

# routing
# a pin that the router still finds without an access point stops it with DRT-1231. The net of that pin loses its
# wires and the route starts again, at most four times
proc route_changes {block} {
  set route_log ""
  for {set attempt 1} {[catch {tee -variable route_log [list detailed_route \
      -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {incr attempt} {
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error "eco: detailed routing stopped on attempt $attempt: $message"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: attempt $attempt stopped on $pin_name, net [$net getName] routed again"
    set route_log ""
  }
}

# routed timing
# extraction drops the router's patches, so it follows the write
proc write_routed {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set routed_spef $::env(RESULTS_DIR)/6_1_fill.spef
  write_spef $routed_spef
  read_spef -corner slow $routed_spef
  read_spef -corner fast $routed_spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
}

if {$reroute} {
  route_changes $block
} else {
  puts "eco: no cell changed, so the routed wires stand"
}
define_process_corner -ext_model_index 0 X
write_routed

# hold after the route
# the new and moved nets had no extracted parasitics while hold was repaired, and a clock buffer for slow pins came
# out slower once routed: release 2.0's first run ended with two scan hops of the report FIFO at 1.3 ps in this
# session. Each endpoint still under the margin, with the setup slack for it, gets a delay cell in front, and only
# the nets of those cells are routed again
set late_pins [late_hold_pins $hold_margin]
puts "eco: [llength $late_pins] endpoints under $hold_margin ps of hold after the route"
if {[llength $late_pins]} {
  remove_fillers
  global_route -start_incremental
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] 1
  }
  set touched [dict create]
  foreach pin $late_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set touched [$net getName] $net
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_full_name $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_route_hold_$inserted -net_name eco_route_hold_net_$inserted
    incr inserted
  }
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_changes $block
  write_routed
}

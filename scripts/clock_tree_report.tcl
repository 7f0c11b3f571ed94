source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TREE_ODB)
source $::env(SET_RC_TCL)

# parasitics
# a routed database brings its own extraction, a tree-stage one the tree stage's estimate with clock wires on M5
set_wire_rc -clock -layer M5
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PYXIS_SDC)
if {![info exists ::env(TREE_SPEF)] || $::env(TREE_SPEF) eq ""} {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# tree cells by master
# a clock cell is a buffer, an inverter or a gate whose output net is a clock net
set masters [dict create]
set gates [dict create]
set tree_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock_output 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      set clock_output 1
    }
  }
  if {!$clock_output} {
    continue
  }
  lappend tree_cells $inst
  if {[string match ICG* $master]} {
    dict incr gates $master
  } elseif {[string match *fakeram* $master] == 0} {
    dict incr masters $master
  }
}
set buffer_count 0
foreach master [lsort [dict keys $masters]] {
  puts "TREE cell $master [dict get $masters $master]"
  incr buffer_count [dict get $masters $master]
}
foreach master [lsort [dict keys $gates]] {
  puts "TREE gate $master [dict get $gates $master]"
}
puts "TREE cells $buffer_count"

# insertion delay and skew at the register and macro clock pins
# late arrival at the slow corner, early arrival at the fast one
foreach clock {core_clk sched_clk} {
  set late {}
  set early {}
  foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_buffer] || [get_property [get_cells -of_objects $pin] is_inverter]} {
      continue
    }
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell_name]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    error "no clock pins of $clock"
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "TREE insertion %s sinks %d late min %.1f mean %.1f max %.1f ps" $clock [llength $late] \
    [lindex $late 0] $mean [lindex $late end]]
  set mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts [format "TREE insertion %s sinks %d early min %.1f mean %.1f max %.1f ps" $clock [llength $early] \
    [lindex $early 0] $mean [lindex $early end]]
  puts [format "TREE spread %s late %.1f early %.1f ps" $clock [expr {[lindex $late end] - [lindex $late 0]}] \
    [expr {[lindex $early end] - [lindex $early 0]}]]
}

# clock pin slew
# the worst transition at a clock pin of a register, macro or gate, over the corners that the session holds
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "TREE slew worst %.1f ps at %s" $worst $worst_pin]

# tree cell inputs
# reported beside the clock pins and not judged, since the constraints set no slew limit on clock paths and
# sign-off judges the register clock pins
set input_limit [expr {[info exists ::env(TREE_SLEW_LIMIT)] && $::env(TREE_SLEW_LIMIT) ne "" ? $::env(TREE_SLEW_LIMIT) : 60}]
set input_worst 0.0
set input_worst_pin ""
set input_count 0
set input_over 0
foreach inst $tree_cells {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$term getMTerm] getName]"]]
    if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    incr input_count
    set slew [get_property $pin slew_max]
    if {$slew > $input_limit} {
      incr input_over
    }
    if {$slew > $input_worst} {
      set input_worst $slew
      set input_worst_pin [get_full_name $pin]
    }
  }
}
puts [format "TREE slew tree inputs %d, worst %.1f ps at %s, %d over %s ps" $input_count $input_worst \
  $input_worst_pin $input_over $input_limit]
if {[info exists ::env(TREE_SLEW_LIMIT)] && $::env(TREE_SLEW_LIMIT) ne ""} {
  if {$worst > $::env(TREE_SLEW_LIMIT)} {
    puts [format "TREE-SLEW FAIL %.1f ps over %s ps" $worst $::env(TREE_SLEW_LIMIT)]
  } else {
    puts [format "TREE-SLEW PASS %.1f ps within %s ps" $worst $::env(TREE_SLEW_LIMIT)]
  }
}

# hold cells
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "TREE hold_cells $hold_cells"
puts "TREE-REPORT DONE"

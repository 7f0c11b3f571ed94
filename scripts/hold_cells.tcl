source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(SET_RC_TCL)

# the tree stage's own view: clock wires on M5, placement parasitics, flow constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PYXIS_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# clock gate that a sink hangs behind, or root for none
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [plain [$inst getName]]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
      }
    }
    if {$input eq ""} {
      return none
    }
    set net [$input getNet]
  }
  return deep
}

# endpoint class of a cell's load
proc load_class {inst pin_name} {
  global group
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "memory input"
  }
  if {[dict exists $group [plain [$inst getName]]]} {
    return "register $pin_name"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate $pin_name"
  }
  return "other $pin_name"
}

# endpoint of the worst hold path through a pin at the fast corner
proc path_class {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay min -corner fast] 0]
  if {$path eq ""} {
    return "no timed path"
  }
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    return "output port"
  }
  set term [sta::sta_to_db_pin $end]
  return [load_class [$term getInst] [[$term getMTerm] getName]]
}

proc histogram {values step} {
  set bins [dict create]
  foreach value $values {
    dict incr bins [expr {int(floor($value / $step)) * $step}]
  }
  return [lsort -stride 2 -integer -index 0 $bins]
}

# register clock pins
# arrival_min_rise is the early arrival at the fast corner, arrival_max_rise the late one at the slow corner
set group [dict create]
set early [dict create]
set class_early [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!([string match DFF* $master] || [string match SDF* $master])} {
    continue
  }
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set name [plain [$inst getName]]
  set gate [gate_of $term]
  set pin [get_pins "[$inst getName]/CLK"]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict set group $name $gate
  dict set early $name [get_property $pin arrival_min_rise]
  dict lappend class_early "$clock [expr {$gate eq "root" ? "ungated" : "gated"}]" [dict get $early $name]
}
dict for {key values} $class_early {
  set sorted [lsort -real $values]
  puts [format "REGISTERS %-18s %6d  early arrival mean %6.1f  min %6.1f  max %6.1f ps" $key [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# hold cells and the endpoints behind them
# inverters and buffers between a hold cell and its endpoint are followed
set cells 0
set cell_classes [dict create]
set kinds [dict create]
set skews {}
set units [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr cells
  set reached [dict create]
  set loads [[[$inst findITerm Y] getNet] getITerms]
  while {[llength $loads]} {
    set load [lindex $loads 0]
    set loads [lrange $loads 1 end]
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    set master [[$load_inst getMaster] getName]
    if {[string match INV* $master] || [string match BUF* $master] || [string match HB* $master]} {
      foreach term [$load_inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend loads {*}[[$term getNet] getITerms]
        }
      }
      continue
    }
    set end_name [plain [$load_inst getName]]
    set pin_name [[$load getMTerm] getName]
    dict set reached [load_class $load_inst $pin_name] 1
    if {![dict exists $group $end_name]} {
      dict incr kinds "[expr {[[$load_inst getMaster] isBlock] ? "memory input" : "logic input"}]"
      continue
    }
    set path [lindex [find_timing_paths -to [get_pins "[$load_inst getName]/$pin_name"] -path_delay min -corner fast] 0]
    set start_name [expr {$path eq "" ? "" : [plain [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]}]
    if {![dict exists $group $start_name]} {
      dict incr kinds "$pin_name from a port"
      continue
    }
    set start_kind [expr {[dict get $group $start_name] eq "root" ? "ungated" : "gated"}]
    set end_kind [expr {[dict get $group $end_name] eq "root" ? "ungated" : "gated"}]
    dict incr kinds "$pin_name $start_kind to $end_kind"
    lappend skews [expr {[dict get $early $end_name] - [dict get $early $start_name]}]
    regsub {\$_.*} $end_name {} unit
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    dict incr units $unit
  }

  # a cell whose loads are all of one class takes that class, and any other the class of its worst hold path
  set classes [dict keys $reached]
  if {[llength $classes] != 1 || [string match other* [lindex $classes 0]]} {
    set classes [list [path_class [get_pins "[$inst getName]/Y"]]]
  }
  dict incr cell_classes [lindex $classes 0]
}
# direct register hops
# a D pin reached from another register's output through inverters, buffers and hold cells only
set hops 0
set hops_held 0
set hop_skews(0) {}
set hop_skews(1) {}
foreach inst [$block getInsts] {
  if {![dict exists $group [plain [$inst getName]]]} {
    continue
  }
  set term [$inst findITerm D]
  set held 0
  set driver ""
  for {set depth 0} {$term ne "NULL" && [$term getNet] ne "NULL" && $depth < 12} {incr depth} {
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match hold* [$driver getName]]} {
      set held 1
    }
    if {!([string match INV* $master] || [string match BUF* $master] || [string match HB* $master])} {
      break
    }
    set term [$driver findITerm A]
  }
  set start_name [expr {$driver eq "" ? "" : [plain [$driver getName]]}]
  if {[dict exists $group $start_name]} {
    incr hops
    incr hops_held $held
    set skew [expr {[dict get $early [plain [$inst getName]]] - [dict get $early $start_name]}]
    lappend hop_skews($held) $skew
    if {[dict get $group $start_name] eq [dict get $group [plain [$inst getName]]]} {
      incr same_gate($held)
    }
  }
}
puts "HOLD direct register hops $hops, with a hold cell $hops_held"
foreach held {0 1} {
  puts "HOLD direct hops [expr {$held ? "with" : "without"}] a hold cell: [llength $hop_skews($held)],\
    [expr {[info exists same_gate($held)] ? $same_gate($held) : 0}] behind one clock gate, by skew: [histogram $hop_skews($held) 10]"
}
puts "HOLD cells $cells"
foreach {kind count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {
  puts [format "HOLD endpoints %5d  %s" $count $kind]
}
foreach {class count} [lsort -stride 2 -integer -index 1 -decreasing $cell_classes] {
  puts [format "HOLD endpoint class %5d cells  %s" $count $class]
}
puts "HOLD register pairs by early clock skew at the fast corner (capture minus launch, 10 ps bins): [histogram $skews 10]"
foreach {unit count} [lrange [lsort -stride 2 -integer -index 1 -decreasing $units] 0 23] {
  puts [format "HOLD registers %5d  %s" $count $unit]
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# fast corner alone
# the flow reads both corners, but sign-off times FF in a session of its own with that corner's parasitics, and
# the figures are held to sign-off's
set spef [expr {[info exists ::env(MACRO_SPEF)] ? $::env(MACRO_SPEF) : ""}]
if {[catch {
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(MACRO_ODB)
  if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(PYXIS_SDC)
  } else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(PYXIS_SDC)
    estimate_parasitics -placement
  }
} message]} {
  puts "OFFSET FAIL $::env(MACRO_ODB) $spef not read: $message"
  exit 1
}
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

set kinds [dict create]
proc kind {inst} {
  global kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    }
    dict set kinds $master $kind
  }
  return [dict get $kinds $master]
}

# clock pins behind a gate, through buffers and inverters
proc clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[kind $inst] eq "other"} {
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# early rise arrival in ps, or empty where no clock reaches the pin
# an unclocked pin reads an arrival of 0, so the pin's clocks are asked first
proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
    return ""
  }
  return [get_property $pin arrival_min_rise]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

set instances [dict create]
set enable_registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set instances $name $inst
  if {[regexp {^(.*)macro_enable(\$.*|_reg.*)?$} $name -> prefix]} {
    dict lappend enable_registers $prefix $inst
  }
}

# parasitics on every net with a load
# the tree builder's dummy loads drive nothing and stay unannotated, while a SPEF written from another database
# leaves driven nets without parasitics and only warns
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  if {![regexp {^\s*(\S+)/(\S+)\s*$} $line -> inst_name pin_name]} {
    continue
  }
  set inst_name [plain $inst_name]
  if {![dict exists $instances $inst_name]} {
    incr unannotated
    continue
  }
  set net [[[dict get $instances $inst_name] findITerm $pin_name] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unannotated
  }
}
if {$unannotated} {
  puts "OFFSET FAIL $unannotated driven nets without parasitics"
  exit 1
}

# one row a macro
puts [format "MACRO-OFFSET %-46s %7s %6s %7s %7s %7s %7s %6s %7s %7s %7s %7s" macro clk inputs min mean max offset \
  read min mean max offset]
set failures 0
set input_offsets {}
set read_offsets {}
foreach name [lsort [dict keys $instances]] {
  set macro [dict get $instances $name]
  if {![string match fakeram_* [[$macro getMaster] getName]]} {
    continue
  }
  regsub {u_macro$} $name {} prefix

  set macro_arrival [arrival "[$macro getName]/clk"]
  if {$macro_arrival eq ""} {
    puts "OFFSET FAIL $name: no clock arrival at clk"
    incr failures
    continue
  }

  set input_pins {}
  set read_pins {}
  if {[dict exists $instances ${prefix}u_input_gate.u_cell]} {
    set input_pins [clock_pins [dict get $instances ${prefix}u_input_gate.u_cell]]
  }
  if {[dict exists $instances ${prefix}u_output_gate.u_cell]} {
    set read_pins [clock_pins [dict get $instances ${prefix}u_output_gate.u_cell]]
  }
  if {[dict exists $enable_registers $prefix]} {
    foreach inst [dict get $enable_registers $prefix] {
      lappend input_pins "[$inst getName]/CLK"
    }
  }

  # every macro input but the clock has a register of its own
  set macro_inputs 0
  foreach term [$macro getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk"} {
      incr macro_inputs
    }
  }
  if {[llength $input_pins] != $macro_inputs} {
    puts "OFFSET FAIL $name: [llength $input_pins] input registers for $macro_inputs macro inputs"
    incr failures
    continue
  }
  if {[llength $read_pins] == 0} {
    puts "OFFSET FAIL $name: no read register behind ${prefix}u_output_gate.u_cell"
    incr failures
    continue
  }

  set input_arrivals [lmap pin $input_pins {arrival $pin}]
  set read_arrivals [lmap pin $read_pins {arrival $pin}]
  if {"" in $input_arrivals || "" in $read_arrivals} {
    puts "OFFSET FAIL $name: a register clock pin without clock arrival"
    incr failures
    continue
  }
  lassign [spread $input_arrivals] input_min input_mean input_max
  lassign [spread $read_arrivals] read_min read_mean read_max
  lappend input_offsets [expr {$input_min - $macro_arrival}]
  lappend read_offsets [expr {$read_min - $macro_arrival}]
  puts [format "MACRO-OFFSET %-46s %7.1f %6d %7.1f %7.1f %7.1f %7.1f %6d %7.1f %7.1f %7.1f %7.1f" $name $macro_arrival \
    [llength $input_arrivals] $input_min $input_mean $input_max [lindex $input_offsets end] \
    [llength $read_arrivals] $read_min $read_mean $read_max [lindex $read_offsets end]]
}

if {$failures} {
  exit 1
}
if {[llength $input_offsets] != 14} {
  puts "OFFSET FAIL [llength $input_offsets] macros, expected 14"
  exit 1
}
lassign [spread $input_offsets] low mean
puts [format "OFFSET min %.1f mean %.1f ps, input registers against the macro clock pin" $low $mean]
lassign [spread $read_offsets] low mean
puts [format "OFFSET min %.1f mean %.1f ps, read register against the macro clock pin" $low $mean]

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# netlist with the platform's cells
set netlist $::env(MACRO_NETLIST)
if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
} message]} {
  puts "MACRO-CLOCK $netlist none FAIL not read: $message"
  puts "MACRO-CLOCKS FAIL"
  exit 1
}
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# buffer, inverter or other, from the cell's Liberty function
set kinds [dict create]
proc kind {inst} {
  global kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      dict set kinds $master other
    } elseif {[get_property $cell is_buffer]} {
      dict set kinds $master buffer
    } elseif {[get_property $cell is_inverter]} {
      dict set kinds $master inverter
    } else {
      dict set kinds $master other
    }
  }
  return [dict get $kinds $master]
}

proc signal_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return NULL
}

# first driver back from a pin that is not a buffer or inverter
# returns the driving pin or port (NULL if undriven), the inversions, the buffers passed and the first of them
proc trace_back {iterm} {
  set net [$iterm getNet]
  set inversions 0
  set buffers 0
  set first ""
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list NULL $inversions $buffers $first]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set driver $port
        }
      }
      return [list $driver $inversions $buffers $first]
    }
    set inst [$driver getInst]
    set kind [kind $inst]
    if {$kind eq "other"} {
      return [list $driver $inversions $buffers $first]
    }
    if {$buffers == 0} {
      set first [plain [$inst getName]]
    }
    incr buffers
    if {$kind eq "inverter"} {
      incr inversions
    }
    set input [signal_input $inst]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  error "no driver within 100 buffers of [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# pins and ports that an output reaches through buffers and inverters
proc cone {iterm} {
  set ends {}
  set nets [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ends "port [$port getName]"
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[kind $inst] eq "other"} {
        lappend ends "[plain [$inst getName]]/[[$term getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

proc is_port {term} {
  return [string match *dbBTerm $term]
}

proc source_name {term} {
  if {$term eq "NULL"} {
    return none
  }
  if {[is_port $term]} {
    return "port [$term getName]"
  }
  return [plain [[$term getInst] getName]]
}

proc check_macro {inst} {
  set name [plain [$inst getName]]
  if {![regsub {u_macro$} $name {} prefix]} {
    return [list none "not the u_macro of a wrapper"]
  }

  # clock pin back to its gate
  set clock_pin [$inst findITerm clk]
  lassign [trace_back $clock_pin] driver inversions buffers first
  set passed [expr {$buffers ? "through $buffers buffers, $first at the pin" : "directly"}]
  if {$driver eq "NULL"} {
    return [list none "clk is not driven"]
  }
  if {[is_port $driver]} {
    return [list [$driver getName] "clk driven from port [$driver getName] $passed, no clock gate"]
  }
  set gate [$driver getInst]
  set gate_name [plain [$gate getName]]
  set master [[$gate getMaster] getName]
  if {![string match ICG* $master]} {
    return [list $gate_name "clk driven by $master $passed, not a clock gate"]
  }
  if {$inversions % 2} {
    return [list $gate_name "clk inverted $inversions times after the gate"]
  }

  # gated clock reaches this macro only
  set others [lsearch -all -inline -exact -not [cone $driver] "$name/clk"]
  if {[llength $others]} {
    return [list $gate_name "GCLK also reaches other pins ([llength $others]), first [lindex $others 0]"]
  }

  # enable from the wrapper's macro_enable register, in the polarity of ce_in
  lassign [trace_back [$gate findITerm ENA]] enable enable_inversions
  if {$enable eq "NULL" || [is_port $enable]} {
    return [list $gate_name "ENA driven by [source_name $enable], not by ${prefix}macro_enable"]
  }
  set register [plain [[$enable getInst] getName]]
  if {[string first ${prefix}macro_enable $register] != 0 ||
      ![regexp {^($|\$|_reg)} [string range $register [string length ${prefix}macro_enable] end]]} {
    return [list $gate_name "ENA driven by $register, not by ${prefix}macro_enable"]
  }
  lassign [trace_back [$inst findITerm ce_in]] select select_inversions
  if {$select ne $enable} {
    return [list $gate_name "ce_in driven by [source_name $select], ENA by $register"]
  }
  if {($enable_inversions - $select_inversions) % 2} {
    return [list $gate_name "ENA inverted against ce_in"]
  }
  return [list $gate_name "" "$master, clk $passed, ENA from $register"]
}

# one line a macro
set macros [dict create]
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    dict set macros [plain [$inst getName]] $inst
  }
}
set failures 0
foreach name [lsort [dict keys $macros]] {
  lassign [check_macro [dict get $macros $name]] gate reason detail
  if {$reason eq ""} {
    puts "MACRO-CLOCK $name $gate PASS $detail"
  } else {
    puts "MACRO-CLOCK $name $gate FAIL $reason"
    incr failures
  }
}
if {[dict size $macros] != 14} {
  puts "MACRO-CLOCK count [dict size $macros] FAIL expected 14 macros in $netlist"
  incr failures
}

if {$failures} {
  puts "MACRO-CLOCKS FAIL"
  exit 1
}
puts "MACRO-CLOCKS PASS"

# activity file
set activity_file $::env(POWER_ACTIVITY)
if {![file readable $activity_file]} {
  error "activity file $activity_file not found"
}

# typical corner, as the power check of sign-off reads it
suppress_message STA 1212
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

proc plain {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

proc is_repeater {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# a port's pin reaches its net through the port's terminal, and the tree's dummy loads have no output net
proc net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

proc net_driver {pin} {
  set net [net_of $pin]
  if {$net eq "NULL"} {
    return ""
  }
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  return [lindex $drivers 0]
}

# tree present
# before the tree is built, every clock pin of a register or gate hangs on a port or a gate output
set ::clock_tree_built 0
foreach pin [get_pins -hierarchical */CLK] {
  set driver [net_driver $pin]
  if {$driver ne "" && [sta::object_type $driver] eq "Pin" && [is_repeater [$driver instance]]} {
    set ::clock_tree_built 1
    break
  }
}
puts "ESTIMATE database $::env(POWER_ODB), clock tree [expr {$::clock_tree_built ? "built" : "not built"}]"
read_sdc $::env(POWER_SDC)

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "ESTIMATE parasitics $::env(POWER_SPEF)"
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "ESTIMATE parasitics placement"
}

# activity of the workload
# the file names pins by their full name with '.' as divider, as sign-off writes it. Only its assignments are
# taken, and they are applied here as sign-off applies them, so that the pins they reach are counted
namespace eval ::so {}
array unset ::so::activity
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $stream
set named 0
foreach pin [get_pins -hierarchical *] {
  if {[info exists ::so::activity([plain $pin])]} {
    sta::set_power_pin_activity $pin {*}$::so::activity([plain $pin])
    incr named [expr {[$pin net] ne "NULL"}]
  }
}
foreach port [get_ports *] {
  if {[info exists ::so::activity([plain $port])]} {
    sta::set_power_input_port_activity $port {*}$::so::activity([plain $port])
    incr named
  }
}
if {$named == 0} {
  error "activity file $activity_file names no pin of $::env(POWER_ODB)"
}

# names that moved
# every pin of a net carries the same activity, so a net whose named pins disagree has pins whose names now belong
# to other cells, as after a new synthesis
set nets 0
set mismatched 0
foreach net [[ord::get_db_block] getNets] {
  set values {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
    if {[info exists ::so::activity($name)]} {
      lappend values $::so::activity($name)
    }
  }
  if {[llength $values] > 1} {
    incr nets
    if {[llength [lsort -unique $values]] > 1} {
      incr mismatched
    }
  }
}
puts "ACTIVITY file $activity_file"
puts "ACTIVITY named $named"
puts "ACTIVITY nets_compared $nets"
puts "ACTIVITY nets_mismatched $mismatched"

# clock network
# OpenSTA gives a clock pin without an annotation the full rate of its clock, which is wrong behind a gate, and a pin
# that the file names may sit behind another gate here (release 1.3.1 clocks every macro at the full rate). So only
# the clock ports and the gate outputs keep their own annotation, and every other pin of the network takes the
# activity of its net's driver, walking from the ports and from each gate output. A gate output that the file does
# not name switches in the cycles in which its enable is latched high
array unset ::derived_activity
set ::repeaters [dict create]
set ::loads [dict create]
set ::gates 0

proc assign {pin activity} {
  set name [plain $pin]
  if {![info exists ::so::activity($name)] || $::so::activity($name) ne $activity} {
    set ::derived_activity($name) $activity
    sta::set_power_pin_activity $pin {*}$activity
  }
}

# duty of a gate's enable at its source
# buffers and inverters ahead of the enable are passed, since the flow and synthesis insert and name them anew
proc enable_duty {gate} {
  set invert 0
  set driver [net_driver [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]]
  while {$driver ne "" && ![info exists ::so::activity([plain $driver])] && [sta::object_type $driver] eq "Pin"
      && [is_repeater [$driver instance]]} {
    set invert [expr {$invert ^ [get_property [[$driver instance] liberty_cell] is_inverter]}]
    set driver [net_driver [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
  if {$driver eq "" || ![info exists ::so::activity([plain $driver])]} {
    set source [expr {$driver eq "" ? "none" : [plain $driver]}]
    error "clock gate [plain $gate]: neither its GCLK nor the source of its ENA ($source) is annotated"
  }
  set duty [lindex $::so::activity([plain $driver]) 1]
  return [expr {$invert ? 1.0 - $duty : $duty}]
}

proc follow {driver activity period} {
  set net [net_of $driver]
  if {$net eq "NULL"} {
    return
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    assign $load $activity
    set inst [$load instance]
    if {[is_repeater $inst]} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      if {[net_of $output] eq "NULL"} {
        dict incr ::loads [get_property $inst ref_name]
        continue
      }
      dict incr ::repeaters [get_property $inst ref_name]
      set next $activity
      if {[get_property [$inst liberty_cell] is_inverter]} {
        lset next 1 [expr {1.0 - [lindex $next 1]}]
      }
      assign $output $next
      follow $output $next $period
    } elseif {[get_property $inst is_clock_gate] && [get_property $load lib_pin_name] eq "CLK"} {
      incr ::gates
      set gated [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
      if {[info exists ::so::activity([plain $gated])]} {
        set gated_activity $::so::activity([plain $gated])
      } else {
        set duty [enable_duty $inst]
        set gated_activity [list [expr {2.0 * $duty / $period}] [expr {$duty / 2.0}]]
        assign $gated $gated_activity
      }
      follow $gated $gated_activity $period
    }
  }
}

foreach clock [all_clocks] {
  set period [$clock period]
  foreach source [$clock sources] {
    set activity [list [expr {2.0 / $period}] 0.5]
    if {[info exists ::so::activity([plain $source])]} {
      set activity $::so::activity([plain $source])
    } else {
      assign $source $activity
    }
    follow $source $activity $period
  }
}

# where each pin's activity came from
# a pin whose activity the tool decides itself (its own clock rate, a constant or its propagation) is counted apart.
# The macros' read data and the register inputs that take it stay unknown, whatever the file says, because OpenSTA
# carries no activity across the macros' clock-to-output arcs
set pins 0
set annotated 0
set derived 0
set tool [dict create]
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  if {[sta::object_type $object] eq "Pin" && [$object net] eq "NULL"} {
    continue
  }
  incr pins
  set origin [lindex [get_property $object activity] 2]
  if {$origin ne "user"} {
    dict incr tool $origin
  } elseif {[info exists ::derived_activity([plain $object])]} {
    incr derived
  } else {
    incr annotated
  }
}
puts "ACTIVITY pins $pins"
puts "ACTIVITY annotated $annotated"
puts "ACTIVITY derived $derived"
puts "ACTIVITY tool [tcl::mathop::+ 0 {*}[dict values $tool]]"
dict for {origin count} $tool {
  puts "ACTIVITY tool $origin $count"
}

# power beyond the macros' Liberty
set stream [open $::env(POWER_LIMITS)]
set limits [read $stream]
close $stream
if {![regexp {\n\[power\]\n[^\[]*?\nmacro_mw *= *\{([^\}]*)\}} $limits -> table]} {
  error "no macro_mw in the \[power\] table of $::env(POWER_LIMITS)"
}
set macro_extra 0.0
foreach {-> master milliwatts} [regexp -all -inline {(\w+) *= *([0-9.]+)} $table] {
  set copies [llength [get_cells -quiet -filter "ref_name == $master" *]]
  if {$copies == 0} {
    error "macro_mw names $master, which is no macro of $::env(POWER_ODB)"
  }
  set macro_extra [expr {$macro_extra + $copies * $milliwatts}]
}

# power by group
# report_power's groups, each instance in the first that takes it: macro, clock (every output on the clock
# network), sequential, combinational
lassign [sta::design_power [sta::cmd_scene]] \
  - - total_leakage total - - - sequential - - - combinational - - - clock - - - macro
puts [format "POWER total_mw %.3f" [expr {1e3 * $total + $macro_extra}]]
puts [format "POWER clock_mw %.3f" [expr {1e3 * $clock}]]
puts [format "POWER sequential_mw %.3f" [expr {1e3 * $sequential}]]
puts [format "POWER combinational_mw %.3f" [expr {1e3 * $combinational}]]
puts [format "POWER macro_mw %.3f" [expr {1e3 * $macro + $macro_extra}]]
puts [format "POWER leakage_mw %.3f" [expr {1e3 * $total_leakage}]]
foreach master [lsort [dict keys $::repeaters]] {
  puts "CLOCK buffers $master [dict get $::repeaters $master]"
}
foreach master [lsort [dict keys $::loads]] {
  puts "CLOCK loads $master [dict get $::loads $master]"
}
puts "CLOCK gates $::gates"
puts "POWER-ESTIMATE DONE"

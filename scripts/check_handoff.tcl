set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc read_text {path} {
  if {![file readable $path]} {
    puts "FAIL $path is not readable"
    exit 1
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# pins of the abstract
proc check_pins {} {
  set top_layer $::env(HANDOFF_TOP_LAYER)
  set order {}
  foreach line [split [read_text $::env(HANDOFF_TECH_LEF)] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      lappend order $layer
    }
  }
  set top [lsearch -exact $order $top_layer]
  if {$top < 0} {
    fault "$top_layer is not a layer of $::env(HANDOFF_TECH_LEF)"
    return
  }

  # pin shapes and directions
  set width ""
  set height ""
  set pins [dict create]
  set pin ""
  set layer ""
  foreach line [split [read_text $::env(HANDOFF_LEF)] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        lassign $words - width - height
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin direction ""
        dict set pins $pin use ""
        dict set pins $pin shapes {}
      }
      DIRECTION -
      USE {
        if {$pin ne ""} {
          dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          dict with pins $pin {
            lappend shapes [list $layer {*}[lrange $words 1 4]]
          }
        }
      }
      OBS {
        set pin ""
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  if {$width eq "" || [dict size $pins] == 0} {
    fault "$::env(HANDOFF_LEF) has no macro size or no pin"
    return
  }

  # ports of the netlist
  set ports [dict create]
  set inside 0
  set statement ""
  foreach line [split [read_text $::env(HANDOFF_NETLIST)] \n] {
    if {[regexp {^\s*module\s+pyxis_bt\M} $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {$statement eq "" && ![regexp {^\s*(input|output|inout)\M} $line]} {
      continue
    }
    append statement " $line"
    if {[string first ";" $line] < 0} {
      continue
    }
    regexp {^\s*(\w+)\s*(\[\d+:\d+\])?\s*([^;]+);} $statement -> direction range names
    set statement ""
    foreach name [split [string map {" " ""} $names] ,] {
      if {$range eq ""} {
        dict set ports $name $direction
        continue
      }
      regexp {\[(\d+):(\d+)\]} $range -> high low
      if {$high < $low} {
        lassign [list $low $high] high low
      }
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[dict size $ports] == 0} {
    fault "$::env(HANDOFF_NETLIST) has no module pyxis_bt with ports"
    return
  }

  # sides from the floorplan
  set sides {
    meas_* west
    rpt_* east
    core_clk south
    sched_clk south
    core_rst_n south
    sched_rst_n south
    scan_* south
  }
  set checked 0
  dict for {name pin} $pins {
    set use [dict get $pin use]
    set layers [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]
    if {[llength $layers] == 0} {
      fault "pin $name has no shape"
      continue
    }
    foreach layer $layers {
      set level [lsearch -exact $order $layer]
      if {$level < 0 || $level > $top} {
        fault "pin $name on $layer, above $top_layer"
      }
    }
    if {$use eq "POWER" || $use eq "GROUND"} {
      if {$layers ne [list $top_layer]} {
        fault "supply pin $name on [join $layers {, }], expected $top_layer only"
      }
      continue
    }
    if {![dict exists $ports $name]} {
      fault "pin $name is not a port of the netlist"
    } elseif {[string tolower [dict get $pin direction]] ne [dict get $ports $name]} {
      fault "pin $name is [string tolower [dict get $pin direction]] in the abstract and [dict get $ports $name] in the netlist"
    }
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    set found {}
    foreach shape [dict get $pin shapes] {
      lassign $shape - left bottom right upper
      if {abs($left) < 0.001} {lappend found west}
      if {abs($right - $width) < 0.001} {lappend found east}
      if {abs($bottom) < 0.001} {lappend found south}
      if {abs($upper - $height) < 0.001} {lappend found north}
    }
    set found [lsort -unique $found]
    if {$expected eq ""} {
      fault "pin $name has no side in the floorplan"
    } elseif {[llength $found] == 0} {
      fault "pin $name touches no edge, expected $expected"
    } elseif {$found ne [list $expected]} {
      fault "pin $name on the [join $found { and }] edge, expected $expected"
    }
    incr checked
  }
  foreach supply {VDD VSS} {
    if {![dict exists $pins $supply]} {
      fault "no supply pin $supply"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fault "port $name of the netlist has no pin in the abstract"
    }
  }
  if {[llength $::faults] > 0} {
    puts "PINS FAIL [llength $::faults] faults"
    exit 1
  }
  puts "PINS PASS [file tail $::env(HANDOFF_LEF)]: $checked signal pins on their own edges and equal to the ports of\
    [file tail $::env(HANDOFF_NETLIST)], VDD and VSS on $top_layer, no pin above $top_layer"
}

if {$::env(HANDOFF_PART) eq "pins"} {
  check_pins
  exit 0
}

# timing models
# the Liberty is read as text, so that the check does not rest on the reader it checks
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tolerance 2.0
set load 5.0

proc numbers {text} {
  return [regexp -all -inline {[-0-9.eE+]+} $text]
}

set arcs [dict create]
set templates [dict create]
set pin ""
set template ""
set arc {}
set table ""
foreach line [split [read_text $::env(HANDOFF_LIBERTY)] \n] {
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set arc [dict create pin $pin related "" type ""]
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set arc related $related
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set arc type $type
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\)} $line -> table table_template]} {
    dict set arc $table template $table_template
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
    if {$table ne ""} {
      dict set arc $table index [numbers $values]
    } elseif {$template ne ""} {
      dict set templates $template [numbers $values]
    }
  } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
    if {$table ne ""} {
      dict set arc $table values [numbers $values]
    }
  } elseif {[regexp {^\s*\}} $line]} {
    if {$table ne ""} {
      set table ""
    } elseif {[dict size $arc] > 0} {
      dict lappend arcs [dict get $arc pin] $arc
      set arc {}
    } else {
      set template ""
    }
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table transition
  }
}

# value of one table at the load, linear between its two nearest points
proc table_value {arc table load} {
  if {![dict exists $arc $table values]} {
    return ""
  }
  set values [dict get $arc $table values]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[dict exists $arc $table index]} {
    set index [dict get $arc $table index]
  } else {
    set index [dict get $::templates [dict get $arc $table template]]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $load} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# block timing from the views
foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design pyxis_bt
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# the model's conditions
# write_timing_model sets the port delays, loads and derates of the constraints aside, and the inputs had no driver,
# so the block is timed here with ideal input edges, no derate and the same load that the model's tables are read at
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]
unset_timing_derate
# read the parasitics again, because a port load set after read_spef is timed wrongly until then
read_spef $::env(HANDOFF_SPEF)

# unclocked registers
# an endpoint without a clock or a port delay gives no path on either side, so its arcs would go missing unseen
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints
}
set unconstrained [regsub -all -line {^Warning 1521: propagated logic value .*$} $unconstrained ""]
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
  fault "$mode $corner: $count unconstrained endpoints, whose arcs neither side has"
} elseif {[string trim $unconstrained] ne ""} {
  fault "$mode $corner: check_setup said what the check does not read: [string trim $unconstrained]"
}

set picoseconds 1e12
proc through_memory {end} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set instance [$pin instance]
    if {$instance ne "NULL" && [string match fakeram* [[$instance cell] name]]} {
      return 1
    }
  }
  return 0
}

# {pin type clock rf} {value memory}
set timed [dict create]
proc keep {key value memory} {
  if {![dict exists $::timed $key] || $value > [lindex [dict get $::timed $key] 0]} {
    dict set ::timed $key [list $value $memory]
  }
}

# setup and hold at the inputs
# a check's value is the data delay from the port less the clock's delay to the register, plus the register's own
# setup or hold time, as write_timing_model takes it, at every register that the port reaches
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || [llength [get_clocks -quiet $name]] > 0} {
    continue
  }
  foreach rf {rise fall} {
    foreach side {max min} {
      set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
      set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        ]
      foreach end $ends {
        if {[$end is_output_delay] || [$end is_unconstrained]} {
          continue
        }
        set clock [get_property [$end target_clk] name]
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [expr {[$end target_clk_delay] * $picoseconds}]
        set margin [expr {[$end margin] * $picoseconds}]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        keep [list $name $type $clock $rf] $value [through_memory $end]
      }
    }
  }
}

# clock to output
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "output"} {
    continue
  }
  foreach clock [get_clocks *] {
    set edge [expr {[lindex [$clock waveform] 0] * $picoseconds}]
    foreach rf {rise fall} {
      set ends [find_timing_paths -rise_from $clock -${rf}_to $port -path_delay max -group_path_count 1 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        keep [list $name rising_edge [get_property $clock name] $rf] [expr {$arrival - $edge}] [through_memory $end]
      }
    }
  }
}

# comparison
set compared 0
set counts [dict create]
set worst_by [dict create]
set worst 0.0
set worst_key ""
set memories {}
set modelled [dict create]
dict for {name pin_arcs} $arcs {
  foreach arc $pin_arcs {
    set type [dict get $arc type]
    set clock [dict get $arc related]
    switch -- $type {
      setup_rising -
      hold_rising {
        set tables {rise rise_constraint fall fall_constraint}
      }
      rising_edge {
        set tables {rise cell_rise fall cell_fall}
      }
      min_clock_tree_path -
      max_clock_tree_path {
        continue
      }
      default {
        fault "$mode $corner $type $name $clock: arc type not compared"
        continue
      }
    }
    set label [dict get {setup_rising setup hold_rising hold rising_edge clock-to-output} $type]
    foreach {rf table} $tables {
      set key [list $name $type $clock $rf]
      set model [table_value $arc $table $load]
      if {$model eq ""} {
        continue
      }
      dict set modelled $key 1
      if {![dict exists $timed $key]} {
        fault "$mode $corner $label $name $clock $rf: Liberty [format %.2f $model] ps, no such path in the block"
        continue
      }
      lassign [dict get $timed $key] block memory
      set difference [expr {abs($model - $block)}]
      incr compared
      dict incr counts $label
      if {![dict exists $worst_by $label] || $difference > [dict get $worst_by $label]} {
        dict set worst_by $label $difference
      }
      if {$memory} {
        lappend memories "$label $name $clock $rf"
      }
      if {$difference > $worst} {
        set worst $difference
        set worst_key "$label $name $clock $rf"
      }
      set line [format "%s %s %s %s %s %s: Liberty %.2f ps, block %.2f ps, difference %.2f ps" \
        $mode $corner $label $name $clock $rf $model $block $difference]
      if {$difference > $tolerance} {
        fault $line
      } else {
        puts "arc $line[expr {$memory ? ", through a memory" : ""}]"
      }
    }
  }
}
dict for {key value} $timed {
  if {![dict exists $modelled $key]} {
    lassign $key name type clock rf
    fault [format "%s %s %s %s %s %s: block %.2f ps, no arc in the Liberty" $mode $corner $type $name $clock $rf \
      [lindex $value 0]]
  }
}

dict for {label count} $counts {
  puts [format "timing %s %s %s: %d values, worst difference %.2f ps" $mode $corner $label $count [dict get $worst_by $label]]
}
foreach memory $memories {
  puts "memory $mode $corner $memory"
}
puts [format "timing %s %s: %d values compared at %.1f fF and ideal input edges, %d through a memory, worst difference %.2f ps (%s)" \
  $mode $corner $compared $load [llength $memories] $worst $worst_key]
if {$compared == 0} {
  fault "$mode $corner: no arc compared"
}
if {[llength $faults] > 0} {
  puts "TIMING FAIL $mode $corner: [llength $faults] faults"
  exit 1
}
puts [format "TIMING PASS %s %s: %d values within %.1f ps, worst %.2f ps" $mode $corner $compared $tolerance $worst]

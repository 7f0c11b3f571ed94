set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
if {[catch {read_db $database} message]} {
  puts "FAIL database: $message"
  puts "FLOORPLAN FAIL"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {passed item detail} {
  global failures
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 $name "not set"
    return ""
  }
  return $::env($name)
}

proc level {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

# outline
# the die and core frozen with the RTL, in the settings and in the database
set frozen_die {0 0 245.579 165.24}
set frozen_core {2.16 2.16 243.378 163.08}
foreach {name frozen box} [list DIE_AREA $frozen_die $die CORE_AREA $frozen_core $core] {
  set value [setting $name]
  verdict [expr {[llength $value] == 4 && [lmap number $value {format %.3f $number}] eq [lmap number $frozen {format %.3f $number}]}] \
    $name "setting {$value}, frozen {$frozen}"
  set placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set expected [lmap number $frozen {format %.2f $number}]
  verdict [expr {$placed eq $expected}] [string tolower $name] "database {$placed}, frozen {$expected}"
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
verdict [expr {$die_area <= 40580}] die_area_um2 [format "%.1f um2, at most 40,580" $die_area]
set property [odb::dbDoubleProperty_find $block floorplan_utilisation]
if {$property eq "NULL"} {
  verdict 0 utilisation "the database holds no floorplan utilisation"
} else {
  set value [$property getValue]
  verdict [expr {abs($value - 56.0) <= 1.0}] utilisation [format "%.1f%% at the floorplan, target 56%%" $value]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {$ratio >= 1.45 && $ratio <= 1.55}] aspect [format "core %s x %s um, %.2f:1" [microns [$core dx]] [microns [$core dy]] $ratio]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts [dict create fakeram_256x64 0 fakeram_256x128 0]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
verdict [expr {[dict get $counts fakeram_256x64] == 12 && [dict get $counts fakeram_256x128] == 2}] macro_count $counts

set min_channel [expr {round(15.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] orientation "$name $orient"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside inside_core "$name at ([microns [$box xMin]], [microns [$box yMin]])"

  # channel in front of the pin edge
  # pins are on the west edge at R0 and on the east edge at MY
  set facing_west [expr {$orient eq "R0"}]
  set nearest ""
  set gap [expr {$facing_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set o [$other getBBox]
    if {$other eq $inst || [$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$facing_west ? [$box xMin] - [$o xMax] : [$o xMin] - [$box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    verdict 0 channel "$name faces the core edge, not a pair"
    continue
  }
  set partner_facing [expr {[$nearest getOrient] eq ($facing_west ? "MY" : "R0")}]
  verdict [expr {$partner_facing && $gap >= $min_channel}] channel \
    "$name faces [$nearest getName] across [microns $gap] um[expr {$partner_facing ? {} : {, which faces away}}]"
}

# keep-outs
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intrusions 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] + $halo_x && [$b xMin] - $halo_x < [$r xMax] && [$r yMin] < [$b yMax] + $halo_y && [$b yMin] - $halo_y < [$r yMax]} {
      incr intrusions
    }
  }
}
verdict [expr {$intrusions == 0}] keep_out "$intrusions rows inside a macro halo of [microns $halo_x] x [microns $halo_y] um"

# pins
proc pin_rule {name} {
  foreach {pattern side layers} {
    meas_* west {M4 M6}
    rpt_* east {M4 M6}
    core_clk south M5
    sched_clk south M5
    *_rst_n south M5
    scan_* south M5
  } {
    if {[string match $pattern $name]} {
      return [list $side $layers]
    }
  }
  return {}
}

set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule [pin_rule $name]
  if {$rule eq ""} {
    verdict 0 pin "$name has no side in the floorplan"
    continue
  }
  lassign $rule side layers
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    verdict 0 pin "$name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west {set on_side [expr {[$box xMin] == [$die xMin]}]}
        east {set on_side [expr {[$box xMax] == [$die xMax]}]}
        south {set on_side [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on_side || $layer ni $layers} {
        verdict 0 pin "$name on $layer at ([microns [$box xMin]], [microns [$box yMin]]), expected the $side edge on $layers"
      }
    }
  }
  incr pins_checked
}
verdict [expr {$pins_checked > 0}] pins "$pins_checked signal pins checked for side and layer"

# routing layers
set top [setting MAX_ROUTING_LAYER]
verdict [expr {[level $top] <= 7}] MAX_ROUTING_LAYER "$top, at most M7"
set bottom [setting MIN_ROUTING_LAYER]
verdict [expr {[level $bottom] >= 1 && [level $bottom] <= [level $top]}] MIN_ROUTING_LAYER $bottom
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] supply_layers "$high_shapes supply or pin shapes above M7"
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0} {
    incr supply_nets
  }
}
verdict [expr {$supply_nets == 2}] supply_grid "$supply_nets supply nets carry a grid"

# scan chains
# a chain runs from scan_in[i] to scan_out[i] through SI pins, a lockup latch where it changes clock, and any
# buffers that repair put on the way
proc drivers_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc chain_targets {net} {
  set targets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend targets $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend targets $iterm
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend targets $iterm
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $targets
}

set scan_flops 0
set kept_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|DLL)} [$master getName]]} {
    lappend kept_flops [$inst getName]
  }
}
set stray {}
foreach name $kept_flops {
  if {![regexp {_sync\.stage1(\\\[[0-9]+\\\])?\$_DFF_P_$} $name]} {
    lappend stray $name
  }
}
verdict [expr {[llength $stray] == 0}] scan_flops \
  "$scan_flops scan flops, [expr {[llength $kept_flops] - [llength $stray]}] synchroniser first stages kept out[expr {[llength $stray] ? ", not scanned: [lrange $stray 0 4]" : ""}]"

set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    verdict 0 scan_chain "scan_in\[$chain\] is missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clock ""
  set lockups 0
  set ending ""
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      set ending "[llength $targets] chain loads after $length flops"
      break
    }
    set target [lindex $targets 0]
    if {[string match *dbBTerm* $target]} {
      if {[$target getName] eq "scan_out\[$chain\]"} {
        set ending ok
      } else {
        set ending "ends on [$target getName]"
      }
      break
    }
    set inst [$target getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set source [drivers_source [[$inst findITerm CLK] getNet]]
    if {$clock ne "" && $source ne $clock && $lockups == 0} {
      set ending "passes from $clock to $source at [$inst getName] without a lockup latch"
      break
    }
    set lockups 0
    set clock $source
    if {[drivers_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      set ending "[$inst getName] has SE off scan_en"
      break
    }
    incr length
    if {$length > $scan_flops} {
      set ending "loops"
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  verdict [expr {$ending eq "ok"}] scan_chain "chain $chain: $length flops[expr {$ending eq "ok" ? "" : ", $ending"}]"
  lappend lengths $length
  incr chained $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict [expr {[llength $lengths] == 8 && $spread <= 1 && $spread >= 0}] scan_balance "lengths $lengths"
verdict [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops on the chains"

if {$failures} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"

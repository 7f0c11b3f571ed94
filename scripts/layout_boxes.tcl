read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# clock buffers and gates, by the clock net they drive
set clock_outputs [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend clock_outputs [[$iterm getInst] getName] $net
    }
  }
}

# macros and placed cells, the clock cells left to the trace below
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] $corners"
  } elseif {![dict exists $clock_outputs [$inst getName]]} {
    puts $out "cell $corners"
  }
}

# clock nets traced from each clock pin through the buffers and gates
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach bterm [$block getBTerms] {
  set root [$bterm getNet]
  if {[$bterm getSigType] ne "CLOCK" && [$root getSigType] ne "CLOCK"} {
    continue
  }
  set clock [$bterm getName]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set level leaf
    set driver [lindex [$net getBTerms] 0]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend sinks $iterm
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $clock_outputs $name]} {
        set level trunk
        set box [$inst getBBox]
        puts $out "clock_cell $clock [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        lappend pending {*}[dict get $clock_outputs $name]
        dict unset clock_outputs $name
      }
    }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} {
            puts $out "clock_wire $clock $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          }
        }
      }
    } elseif {$driver ne ""} {
      # flight lines before routing
      set start [$driver getBBox]
      foreach sink $sinks {
        set end [$sink getBBox]
        puts $out "clock_line $clock $level [$start xCenter] [$start yCenter] [$end xCenter] [$end yCenter]"
      }
    }
  }
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out

# memories on the register tree
# each macro's clock pin joins the nearest leaf net of its clock that drives registers and passes no clock gate,
# so that it is clocked with the registers around it
proc ungated_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set source [ungated_source $net]
  if {$source ne ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $source $x $y $net]
  }
}

foreach {inst_name clock_name} $::memory_clocks {
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf source x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$source eq $clock_name && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "no leaf net of $clock_name for $inst_name"
  }
  $clock_pin connect $best
  puts [format "clock tree: %s on %s, %.1f um from its driver" $inst_name [$best getName] [expr {$best_distance / 1000.0}]]
}

# port budgets follow the tree
# the constraints take the ports' budgets from the mean clock arrival once the tree is built, so they are read
# again here and timing is repaired against them rather than against ideal clocks
set ::clock_tree_built 1
read_sdc $::env(PYXIS_SDC)
estimate_parasitics -placement

# hold buffers
# the delay cells (HB*) fall under the platform's bar on weak cells, and each one replaces several buffers
# at the macros' inputs, where every input needs about 50 ps of hold
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose

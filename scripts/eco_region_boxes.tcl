read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REGION_BOXES) w]
set pattern $::env(REGION_CELLS)

# window around the new cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  error "no cell matches $pattern"
}
set margin [expr {$::env(REGION_MARGIN) * $dbu}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts $out "window [join $window] $dbu"
lassign $window x0 y0 x1 y1

proc inside {box} {
  upvar x0 x0 y0 y0 x1 x1 y1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# fill cells that the stage placed again, if the caller lists them
set refill [dict create]
if {[info exists ::env(REGION_REFILL)]} {
  set names [open $::env(REGION_REFILL)]
  foreach name [split [read $names] "\n"] {
    if {$name ne ""} {
      dict set refill $name 1
    }
  }
  close $names
}

# cells by kind
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![inside $box]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match $pattern $name]} {
    set kind new
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  } elseif {[dict exists $refill $name]} {
    set kind refill
  } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    set kind filler
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# wires of the new cells' nets, inside the window
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [inside $shape]} {
        puts $out "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $out

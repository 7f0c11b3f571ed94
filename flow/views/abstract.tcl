read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)

# obstructions over the whole outline
# the bloated obstructions end at the highest shape, 0.84 um short of the north edge, which would leave the top a
# strip beside the block's own wires on every layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "RECT %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set file [open $::env(VIEW_OUTPUT)]
set lines [split [read -nonewline $file] \n]
close $file
set in_obstructions 0
set widened 0
set written {}
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [string trim $line] eq "END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s} $line]} {
    set layer_done 0
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s} $line -> indent]} {
    if {$layer_done} {
      continue
    }
    set line "$indent$outline"
    set layer_done 1
    incr widened
  }
  lappend written $line
}
if {$widened == 0} {
  error "abstract: no obstruction found in $::env(VIEW_OUTPUT)"
}
set file [open $::env(VIEW_OUTPUT) w]
puts $file [join $written \n]
close $file
puts "abstract: $widened obstructions widened to the outline"

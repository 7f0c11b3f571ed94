lassign $argv views faults

proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

proc write_lines {path lines} {
  set stream [open $path w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# report pin on the west edge
set moved 0
set inside 0
set lines {}
foreach line [read_lines [file join $views pyxis_bt.lef]] {
  if {[regexp {^\s*PIN rpt_tvalid\s*$} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END rpt_tvalid\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head left bottom right upper tail]} {
    set line "$head[format %.3f 0] $bottom [format %.3f [expr {$right - $left}]] $upper$tail"
    incr moved
  }
  lappend lines $line
}
if {$moved == 0} {
  error "no shape of rpt_tvalid in [file join $views pyxis_bt.lef]"
}
write_lines [file join $faults pyxis_bt.lef] $lines
puts "rpt_tvalid moved to the west edge, $moved shapes"

# setup arc 10 ps longer
set changed 0
set pin ""
set type ""
set lines {}
foreach line [read_lines [file join $views pyxis_bt.func.ss.lib]] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  if {$pin eq "meas_tvalid" && $type eq "setup_rising" && $changed == 0 && [regexp {^\s*rise_constraint} $line]} {
    set changed 1
  } elseif {$changed == 1 && [regexp {^(\s*values\(")([-0-9.]+)("\).*)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + 10.0}]]$tail"
    puts "meas_tvalid setup rise from $value to [format %.5f [expr {$value + 10.0}]] ps"
    set changed 2
  }
  lappend lines $line
}
if {$changed != 2} {
  error "no setup arc of meas_tvalid in [file join $views pyxis_bt.func.ss.lib]"
}
write_lines [file join $faults pyxis_bt.func.ss.lib] $lines

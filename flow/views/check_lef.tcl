lassign $argv lef_file tech_lef top_layer

# layer order of the technology
# a layer that the technology does not define counts as above the top layer
set stream [open $tech_lef]
set order {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    lappend order $layer
  }
}
close $stream
set top [lsearch -exact $order $top_layer]
if {$top < 0} {
  puts "LEF FAIL $top_layer is not a layer of $tech_lef"
  exit 1
}

set stream [open $lef_file]
set lines [split [read $stream] \n]
close $stream

# layers of pins and obstructions
set macros 0
set pins 0
set section ""
set pin ""
set shapes [dict create]
set faults {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      incr macros
    }
    PIN {
      incr pins
      set pin [lindex $words 1]
      set section "pin $pin"
    }
    OBS {
      set section obstruction
    }
    END {
      if {[llength $words] == 1 && $section eq "obstruction"} {
        set section ""
      } elseif {[lindex $words 1] eq $pin} {
        set section ""
      }
    }
    LAYER {
      set layer [lindex $words 1]
      set kind [expr {$section eq "obstruction" ? "obstruction" : "pin"}]
      dict incr shapes "$kind $layer" 0
      set level [lsearch -exact $order $layer]
      if {$level < 0 || $level > $top} {
        lappend faults "line $number: $section on $layer"
      }
    }
    RECT -
    POLYGON {
      dict incr shapes "$kind $layer"
    }
    VIA {
      if {$section ne ""} {
        lappend faults "line $number: $section has a via, whose layers are not checked"
      }
    }
  }
}

if {$macros != 1} {
  lappend faults "$macros macros, expected one"
}
if {$pins == 0} {
  lappend faults "no pin"
}

foreach key [lsort [dict keys $shapes]] {
  puts "lef $key shapes [dict get $shapes $key]"
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults] > 0} {
  puts "LEF FAIL $lef_file: [llength $faults] faults"
  exit 1
}
puts "LEF PASS $lef_file: $pins pins, every pin and obstruction at or below $top_layer"

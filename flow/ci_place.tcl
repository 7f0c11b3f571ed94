source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(REPORTS_DIR)/ci_place_$::env(CI_MODE).txt w]

proc verdict {passed item detail} {
  global failures report
  set line [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  puts $report $line
  if {!$passed} {
    incr failures
  }
}

proc figure {name value} {
  global report
  puts "FIGURE $name $value"
  puts $report "FIGURE $name $value"
}

proc captured {script} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$status} {
    append text "\nERROR $message"
  }
  return [string trim $text]
}

# constraints as written
# a name that matches nothing only warns in OpenSTA, so every warning fails here
set text [captured {read_sdc $::env(CI_SDC)}]
verdict [expr {$text eq ""}] constraints "[file tail $::env(CI_SDC)] [expr {$text eq "" ? "read cleanly" : $text}]"

# scan enable in shift
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift the case analysis moves from the
# scan_en port to the scan flops' SE pins. The clock gates' SE pins are left free, and the gated registers are clocked
if {$::env(CI_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDF*"] -filter "lib_pin_name==SE"]
  set_case_analysis 1 $scan_enables
  figure shift_case_pins [llength $scan_enables]
}

estimate_parasitics -placement

# unconstrained endpoints
# SI pins stay open until the chains are stitched after placement, so an open SI is listed apart. In shift, scan_en
# and the clock gates' SE pins behind it are constant under the mode's own case analysis, so they are listed apart too
set text [captured {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks}]
set open_scan_inputs 0
set held_scan_enables 0
set findings {}
set header ""
set listed {}
foreach line [concat [split $text \n] [list "end of report"]] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match " *" $line]} {
    set pin_name [string trim $line]
    set inst [$block findInst [string map {\[ \\[ \] \\]} [file dirname $pin_name]]]
    if {[file tail $pin_name] eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_scan_inputs
    } elseif {$::env(CI_MODE) eq "shift" && ($pin_name eq "scan_en" || ([file tail $pin_name] eq "SE" && $inst ne "NULL"
        && [string match ICG* [[$inst getMaster] getName]]))} {
      incr held_scan_enables
    } else {
      lappend listed $pin_name
    }
    continue
  }
  if {$header ne "" && ([llength $listed] || ![regexp {unconstrained endpoint|missing set_input_delay} $header])} {
    lappend findings $header {*}[lrange $listed 0 9]
  }
  set header $line
  set listed {}
}
verdict [expr {[llength $findings] == 0}] check_setup \
  "[expr {[llength $findings] ? [join [lrange $findings 0 20] \n] : {clean}}], $open_scan_inputs open SI pins await stitching,\
  $held_scan_enables scan enables held"

# the rest does not depend on the mode and is judged in func
if {$::env(CI_MODE) eq "shift"} {
  close $report
  if {$failures} {
    puts "CI-PLACE FAIL"
    exit 1
  }
  puts "CI-PLACE PASS"
  exit 0
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {![$inst isFixed]} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  verdict [expr {[llength $problems] == 0}] macro "[$inst getName] [expr {[llength $problems] ? [join $problems {, }] : {legal}}]"
}

# legal placement
# a scratch legalisation in this session shows whether the global placement, macros included, can be made legal
set text [captured {detailed_placement}]
set legalised [expr {![regexp {ERROR} $text]}]
set text [captured {check_placement -verbose}]
verdict [expr {$legalised && $text eq ""}] placement [expr {$legalised && $text eq "" ? "legal after detailed placement" : $text}]

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $unconnected] == 0}] supply_pins "[llength $unconnected] unconnected [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
  set text [captured [list check_power_grid -net $net]]
  verdict [expr {![regexp {ERROR|WARNING} $text]}] power_grid "$net [expr {[regexp {ERROR|WARNING} $text] ? $text : {connected}}]"
}

# figures
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure instances [llength [$block getInsts]]
figure cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure core_um [format "%.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
figure utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -to $clock -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -to $clock -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    figure ${name}_slow_wns_ps none
    continue
  }
  figure ${name}_slow_wns_ps [format %.0f [get_property [lindex $worst 0] slack]]
  figure ${name}_slow_tns_ps [format %.0f $tns]
  figure ${name}_slow_violations [llength $paths]
  foreach path $worst {
    figure ${name}_slow_path "[format %.0f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

close $report
if {$failures} {
  puts "CI-PLACE FAIL"
  exit 1
}
puts "CI-PLACE PASS"

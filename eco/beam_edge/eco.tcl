source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# start database as text
set dump_path $::env(RESULTS_DIR)/eco_start.txt
set dump [open $dump_path w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $dump "master [$master getName] [$master getWidth] [$master getHeight] [$master isSequential] [$master getType]"
    foreach mterm [$master getMTerms] {
      puts $dump "mterm [$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }
  }
}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  puts $dump "row [$row getName] $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing]"
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $dump "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $dump "iterm [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  puts $dump "bterm [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
}
close $dump

# database edits for the patch netlist, with the sites of its cells
set patch_path $::env(RESULTS_DIR)/eco_patch.tcl
exec python3 $::env(ECO_PATCH) $dump_path $::env(ECO_PATCH_NETLIST) $patch_path >@ stdout 2>@ stderr

# timing before the change
# the start's own extraction for both corners, read again after the constraints as in the base level's eco stage
set start_spef [file rootname $::env(ECO_START)].spef
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
set ::clock_tree_built 1
read_sdc $::env(PYXIS_SDC)
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
report_worst_slack -max
report_worst_slack -min

# router state
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# netlist and placement change
set registers [get_cells {u_engine.u_loop.beam_s13*}]
set register_inputs [get_pins -of_objects $registers -filter "lib_pin_name==D"]
report_checks -path_delay max -to $register_inputs -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay min -to $register_inputs -group_path_count 8 -endpoint_path_count 1 -format end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
source $patch_path

# fill cells
# taken out before routing, as the flow and the eco stage route without them, and put back after it, where the same
# gaps get the same cells and names
set start_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict set start_fill [$inst getName] "[[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
remove_fillers

# the new cells stand on the sites that the patch gives them, and the legaliser may move only them
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}
check_placement -verbose
foreach name $eco_added_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# wires of the nets whose pins changed
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# routing
# a pin that the router finds without an access point stops it with DRT-1231, also on a net that was not touched.
# That net loses its wires and the route starts again, at most four times
set route_log ""
for {set attempt 1} {[catch {tee -variable route_log [list detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {incr attempt} {
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco: detailed routing stopped on attempt $attempt: $message"
  }
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set net [[$inst findITerm [file tail $pin_name]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: attempt $attempt stopped on $pin_name, net [$net getName] routed again"
  set route_log ""
}

# fill, and the fill cells that differ from the start's
filler_placement $::env(FILL_CELLS)
global_connect
set end_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict set end_fill [$inst getName] "[[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
set fill_changes 0
foreach name [lsort [dict keys $start_fill]] {
  if {![dict exists $end_fill $name]} {
    puts "eco: fill removed $name [dict get $start_fill $name]"
    incr fill_changes
  } elseif {[dict get $end_fill $name] ne [dict get $start_fill $name]} {
    puts "eco: fill changed $name [dict get $start_fill $name] to [dict get $end_fill $name]"
    incr fill_changes
  }
}
foreach name [lsort [dict keys $end_fill]] {
  if {![dict exists $start_fill $name]} {
    puts "eco: fill added $name [dict get $end_fill $name]"
    incr fill_changes
  }
}
puts "eco: [llength $eco_added_cells] cells added, [dict size $start_fill] fill cells before and [dict size $end_fill] after, $fill_changes differ"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set routed_spef $::env(RESULTS_DIR)/6_1_fill.spef
write_spef $routed_spef
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -to $register_inputs -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay min -to $register_inputs -group_path_count 8 -endpoint_path_count 1 -format end

# scan chains
# the scan flops are cut into eight chains of equal length, give or take one flop. Flops behind one clock gate
# follow each other, so that neighbours in a chain take their clock from one subtree and their links need few hold
# buffers; the groups, and the flops within each group, follow a serpentine over strips of the core. The sched_clk
# flops close the last chain behind a lockup latch on core_clk, so that no other chain passes between the clocks.
# SDFH has only QN, so every flop inverts the shifted data
set block [ord::get_db_block]
set chain_count 8
set strip_height 5.4
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc clock_source {net} {
  # walk up through clock gates and buffers to the clock port
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc serpentine {items strip_height} {
  # items are {x y payload}
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set strip [expr {int($y / ($strip_height * 1000))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $payload]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc clock_order {flops strip_height} {
  # flops grouped by their clock net, groups in the order of their centres
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    set items {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend items [list $x $y $inst]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [serpentine $items $strip_height]]
  }
  set result {}
  foreach group [serpentine $centres $strip_height] {
    lappend result {*}$group
  }
  return $result
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
set core_flops {}
set sched_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $source {
    core_clk {lappend core_flops $inst}
    sched_clk {lappend sched_flops $inst}
    default {utl::error FLW 20 "scan flop [$inst getName] has no clock from a clock port"}
  }
}
set core_flops [clock_order $core_flops $strip_height]
set sched_flops [clock_order $sched_flops $strip_height]

# chain lengths
set total [expr {[llength $core_flops] + [llength $sched_flops]}]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set last_core [expr {$base - [llength $sched_flops]}]
if {$last_core < 1} {
  utl::error FLW 21 "scan: $total flops cannot end with [llength $sched_flops] sched_clk flops in the last chain"
}

# stitching
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$chain < $longer ? $base + 1 : $base}]
  if {$chain == $chain_count - 1} {
    set members [lrange $core_flops $next end]
  } else {
    set members [lrange $core_flops $next [expr {$next + $length - 1}]]
    incr next $length
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  # input buffer
  # the flow buffers its ports before the chains exist, so each scan_in gets its buffer here, at its pin
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  lassign [$scan_in getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $pin_x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block [$flop findITerm QN]]
  }

  if {$chain == $chain_count - 1} {
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
    $lockup setLocation {*}[[lindex $members end] getLocation]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [[$block findBTerm core_clk] getNet]
    [$lockup findITerm D] connect $previous
    set previous [output_net $block [$lockup findITerm Q]]
    foreach flop $sched_flops {
      [$flop findITerm SI] connect $previous
      set previous [output_net $block [$flop findITerm QN]]
    }
    set length [expr {[llength $members] + [llength $sched_flops]}]
  }

  # the port was tied low until now
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  # output buffer
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $pin_x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  }
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  puts "scan chain $chain: $length flops"
}
puts "scan chains: $total flops, [llength $sched_flops] on sched_clk behind a lockup latch"

# scan flops
# each flop with a scan twin of the same edge, drive and flavour is rebuilt as that twin under its own name,
# with SE on scan_en and SI left open until the chains are stitched after placement.
# a synchroniser's first stage stays a plain flop outside the chains, so that its output reaches only the second stage
set first_stage {_sync\.stage1(\\\[[0-9]+\\\])?\$_DFF_P_$}
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $first_stage [$inst getName]]} {
    dict incr kept "$master_name (synchroniser first stage)"
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 10 "no scan twin for [$inst getName] ($master_name)"
  }

  # the twin has two more pins, so odb cannot swap the master in place
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped"
dict for {master_name count} $kept {
  puts "scan swap: $count $master_name kept"
}

# the flow leaves scan_en free, as constraints/flow.sdc does after the tree, so that the placer's repair buffers
# its net and the stages after it see the paths into SI
unset_case_analysis [get_ports scan_en]

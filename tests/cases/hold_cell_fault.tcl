read_db $::env(HOLD_FAULT_ODB)

# an inverter or buffer whose only load is a macro input takes a hold cell's name
# a rename leaves every delay as it was, so only the count of that one cell changes
set renamed ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk" || [$term getNet] eq "NULL"} {
      continue
    }
    set members [[$term getNet] getITerms]
    if {[llength $members] != 2 || [llength [[$term getNet] getBTerms]]} {
      continue
    }
    set driver [lindex [lsearch -all -inline -not -exact $members $term] 0]
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[$driver isOutputSignal] && [regexp {^(INV|BUF)} $master] && ![string match hold* [$driver_inst getName]]} {
      set renamed "[$driver_inst getName] before [$inst getName]/[[$term getMTerm] getName]"
      $driver_inst rename hold_selftest
      break
    }
  }
  if {$renamed ne ""} {
    break
  }
}
if {$renamed eq ""} {
  error "no inverter or buffer drives a macro input alone in $::env(HOLD_FAULT_ODB)"
}
puts "hold_selftest is $renamed"

write_db $::env(HOLD_FAULT_OUTPUT)

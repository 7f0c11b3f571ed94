read_db $::env(MACRO_FAULT_ODB)
set block [ord::get_db_block]

set macro NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(MACRO_FAULT)} {
    set macro $inst
  }
}
if {$macro eq "NULL"} {
  error "no instance $::env(MACRO_FAULT) in $::env(MACRO_FAULT_ODB)"
}
set gate [$block findInst [string range [$macro getName] 0 end-[string length u_macro]]u_macro_gate.u_cell]
if {$gate eq "NULL"} {
  error "no u_macro_gate.u_cell beside $::env(MACRO_FAULT)"
}

# clock pin onto the gate's own clock
set clock_pin [$macro findITerm clk]
set net [[$gate findITerm CLK] getNet]
$clock_pin disconnect
$clock_pin connect $net
puts "$::env(MACRO_FAULT)/clk moved onto [$net getName]"

write_verilog $::env(MACRO_FAULT_NETLIST)

yosys -import

read_verilog -sv $::env(PATCH_RTL)
synth -top beam_edge_patch -flatten

# the cells that the flow's synthesis maps to, at the slow corner
set libraries {}
foreach flavour {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries -liberty [lindex [glob $::env(PATCH_LIBERTY)/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
abc {*}$libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -D 1250
opt_clean -purge
stat
write_verilog -noattr -noexpr $::env(PATCH_NETLIST)

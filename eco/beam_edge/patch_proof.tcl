yosys -import

# cell functions of the patch netlist's libraries
foreach flavour {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -ignore_miss_func [lindex [glob $::env(PATCH_LIBERTY)/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
read_verilog $::env(PATCH_NETLIST)
read_verilog -sv eco/beam_edge/patch_proof.sv
chparam -set INVERT_SIGN $::env(PROOF_INVERT_SIGN) patch_proof
hierarchy -top patch_proof
flatten
prep -top patch_proof
sat -prove same 1 -show-inputs -verify

# memories on the tree
# each macro's clock pin joins the net at the clock pin of its wrapper's input clock gate. The address and write
# data registers behind that gate then launch after the macro's edge, so the macro's inputs meet hold with few
# buffers and keep most of a cycle for setup.
set block [ord::get_db_block]
foreach inst_name $::memory_clocks {
  set wrapper [string range $inst_name 0 end-[string length u_macro]]
  set gate [$block findInst ${wrapper}u_input_gate.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 30 "no input clock gate beside $inst_name"
  }
  set net [[$gate findITerm CLK] getNet]
  [[$block findInst $inst_name] findITerm clk] connect $net
  puts "clock tree: $inst_name on [$net getName]"
}

# port budgets follow the tree
# the constraints take the ports' budgets from the mean clock arrival once the tree is built, so they are read
# again here and timing is repaired against them rather than against ideal clocks
set ::clock_tree_built 1
read_sdc $::env(PYXIS_SDC)
estimate_parasitics -placement

# hold buffers
# the delay cells (HB*) fall under the platform's bar on weak cells, and each one replaces several buffers
# at the macros' inputs, where every input needs about 50 ps of hold
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose

# supplies of the clock, repair and hold buffers
global_connect

# clock wires
# the platform estimates clock wires at its signal layers' resistance, and the trunks run on M5
set_wire_rc -clock -layer M5

# tree settings
# the clock gates count as macro sinks, which the builder clustered four at a time over up to 168 um in run p11, and
# register leaves spanned up to 50 um, some across a track store, so that 34 clock pins saw up to 145 ps at TT.
# Both are held to a size that keeps a leaf's wire short and on one side of a macro. At a diameter of 25 um, leaves
# of the engine loop in run p12 still spanned 27 um across track store 0, which is 16.7 um wide, and 15 clock pins
# saw 75 ps at TT, so register leaves are held to 14 um, below the width of every macro. The builder's own choices stand
# for the rest: BUFx24 at every level, and its non-default rule of double spacing on the trunk nets (331 nets in
# run p11, no leaf), since the slow edges of run p11 were all at leaves. Clock nets route on M4 to M7
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 14 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30]

# memories off the tree
# the tree builder gives the macros a tree of their own, which clocked them apart from the registers that feed them
# and cost 7,908 hold buffers at their inputs. Each macro's own clock gate (u_macro_gate in its wrapper) is
# therefore taken off the clock with the macro's pin, and both join the tree once it is built (flow/clock.tcl)
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [string range [$inst getName] 0 end-[string length u_macro]]
  set gate [$block findInst ${wrapper}u_macro_gate.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 32 "no clock gate of its own beside [$inst getName]"
  }
  lappend ::memory_clocks [$inst getName]
  [$inst findITerm clk] disconnect
  [$gate findITerm CLK] disconnect
}
puts "clock tree: [llength $::memory_clocks] memory clock pins and their gates taken off"

# clock wires
# the platform estimates clock wires at its signal layers' resistance, and the trunks run on M5
set_wire_rc -clock -layer M5

# memories off the tree
# the tree builder gives the macros a tree of their own, which clocked them apart from the registers that feed them
# and cost 7,908 hold buffers at their inputs. Their clock pins are taken off here and joined to the tree once it
# is built (flow/clock.tcl)
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::memory_clocks [$inst getName]
  $clock_pin disconnect
}
puts "clock tree: [llength $::memory_clocks] memory clock pins taken off"

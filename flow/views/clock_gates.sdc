
# clock gates
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in mode shift every register behind a gate
# would be unclocked and its ports would lose their arcs. The views hold SE at 0 on each gate instead, where the
# gate passes the clock to its registers as it does with scan_en high.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_enables [get_pins [get_full_name $gate]/SE]
}
set_case_analysis 0 $gate_enables

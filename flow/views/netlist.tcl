source [file join [file dirname [info script]] open.tcl]

write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_OUTPUT)

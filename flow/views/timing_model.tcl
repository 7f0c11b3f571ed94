source [file join [file dirname [info script]] open.tcl]

read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# read the parasitics again, because a port load set after read_spef is timed wrongly until then
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME) -cell_name pyxis_bt $::env(VIEW_OUTPUT)

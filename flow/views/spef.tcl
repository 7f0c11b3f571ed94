source [file join [file dirname [info script]] open.tcl]

# extraction leaves a capacitance table in the working folder, which would be the flow's install otherwise
cd $::env(LOG_DIR)

if {$::env(VIEWS_PARASITICS) eq "placement"} {
  # placement estimates stand in only for a database that is not routed yet
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEW_OUTPUT)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_OUTPUT)
}

# nets written
set stream [open $::env(VIEW_OUTPUT)]
set nets [regexp -all -line {^\*D_NET } [read $stream]]
close $stream
puts "spef nets $nets of [llength [[ord::get_db_block] getNets]]"
if {$nets == 0} {
  error "no net in $::env(VIEW_OUTPUT)"
}

source [file join [file dirname [info script]] open.tcl]

read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set written [file join $::env(LOG_DIR) [file tail $::env(VIEW_OUTPUT)]]
write_sdc -no_timestamp $written

# port budgets
# write_sdc keeps the register clock pin that at_mean_arrival chose as reference, so each port delay is turned into a
# number from the clock port. The pin's late arrival in this corner goes into a -max delay and its early arrival into
# a -min delay, added for an input and taken off for an output, which times every port as the mode's constraints do.
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set references [dict create]
set resolved 0
set source [open $written]
set result [open $::env(VIEW_OUTPUT) w]
while {[gets $source line] >= 0} {
  if {![regexp $pattern $line -> direction delay clock options pin ports]} {
    puts $result $line
    continue
  }
  set sides {}
  foreach side {min max} {
    if {"-$side" in $options} {
      lappend sides $side
    }
  }
  set split [expr {[llength $sides] == 0}]
  if {$split} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    dict set references "$clock $pin" $side $arrival
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set flag [expr {$split ? " -$side" : ""}]
    puts $result [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s%s" $direction $value $clock $flag $options $ports]
    incr resolved
  }
}
close $source
close $result

dict for {reference arrivals} $references {
  puts [format "sdc reference %s late %.1f early %.1f ps" $reference [dict get $arrivals max] [dict get $arrivals min]]
}
puts "sdc port delays resolved $resolved"

set stream [open $::env(VIEW_OUTPUT)]
set text [read $stream]
close $stream
if {[string first -reference_pin $text] >= 0} {
  error "a port delay in $::env(VIEW_OUTPUT) still refers to a pin inside the block"
}

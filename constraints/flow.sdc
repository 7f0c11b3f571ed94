source [file join [file dirname [file normalize [info script]]] func.sdc]

# scan enable left free
# the flow then buffers the scan_en net and repairs hold on the paths into SI, which only the shift mode uses.
# sign-off times both modes with scan_en held by case analysis
unset_case_analysis [get_ports scan_en]

# lockup latch of the last chain
# with scan_en free, the latch's output to the first sched_clk flop of the chain would be timed between the two
# asynchronous functional clocks. the path is used only in shift, where one tester clock drives both ports and the
# shift mode times it
if {[llength [get_cells -quiet scan_lockup]] > 0} {
  set_false_path -through [get_pins scan_lockup/Q] -to [get_clocks sched_clk]
}

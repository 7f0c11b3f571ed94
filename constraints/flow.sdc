source [file join [file dirname [file normalize [info script]]] func.sdc]

# scan enable left free
# the flow then buffers the scan_en net and repairs hold on the paths into SI, which only the shift mode uses.
# sign-off times both modes with scan_en held by case analysis
unset_case_analysis [get_ports scan_en]

# clock crossings against one tester clock
# in shift one tester clock drives both clock ports, so a crossing must also meet hold against the same edge with
# each tree's latency. -reset_path drops the functional exceptions of these paths, so their bound is set again
set_min_delay 0 -reset_path -from [get_clocks core_clk] -to [get_clocks sched_clk]
set_min_delay 0 -reset_path -from [get_clocks sched_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sched_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks sched_clk] -to [get_clocks core_clk]

# hold margin at the data inputs
# the port budgets count from the register that at_mean_arrival picks, and the pick follows the corners and the
# parasitics loaded. Sign-off picks one register a corner from its own extraction, and on run p13's routed database
# it timed scan_in[4] 7 ps worse than a session of both corners that had read the routed parasitics first. The
# flow therefore repairs the data inputs to 15 ps of hold slack
set_min_delay 15 -from [get_ports {meas_tdata[*] meas_tvalid meas_tlast meas_tuser rpt_tready scan_in[*]}]

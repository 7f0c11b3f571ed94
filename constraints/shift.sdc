source /opt/signoff/sdc.tcl

# tester clock
# one tester clock drives both clock ports during shift, so the two clocks are synchronous here
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name sched_clk -period 10000 [get_ports sched_clk]
set_clock_uncertainty -setup 55 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en is held high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# core_rst_n is held inactive so that no reset synchroniser clears during shift
set_case_analysis 1 [get_ports core_rst_n]
# sched_rst_n is held inactive for the same reason
set_case_analysis 1 [get_ports sched_rst_n]

# port drive and load
# write_timing_model would count the clock port's driver into every arc, so its session leaves the driver out
if {![info exists ::writing_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# memories
foreach memory {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# scan ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# chain 7 ends on sched_clk registers
set outside [at_mean_arrival sched_clk]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# measurement stream
set outside [at_mean_arrival core_clk]
set meas_inputs [get_ports {meas_tdata[*] meas_tvalid meas_tlast meas_tuser}]
set_input_delay {*}$outside -max 4000 $meas_inputs
set_input_delay {*}$outside -min 0 $meas_inputs
set_output_delay {*}$outside -max 4000 [get_ports meas_tready]
set_output_delay {*}$outside -min 0 [get_ports meas_tready]

# report stream
set outside [at_mean_arrival sched_clk]
set rpt_outputs [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast}]
set_input_delay {*}$outside -max 4000 [get_ports rpt_tready]
set_input_delay {*}$outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$outside -max 4000 $rpt_outputs
set_output_delay {*}$outside -min 0 $rpt_outputs

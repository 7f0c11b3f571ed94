source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scheduler clock
create_clock -name sched_clk -period 1876 [get_ports sched_clk]
set_clock_uncertainty -setup 55 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is held low, so every flop captures D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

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

# measurement stream
set outside [at_mean_arrival core_clk]
set meas_inputs [get_ports {meas_tdata[*] meas_tvalid meas_tlast meas_tuser}]
set_input_delay {*}$outside -max 560 $meas_inputs
set_input_delay {*}$outside -min 0 $meas_inputs
set_output_delay {*}$outside -max 560 [get_ports meas_tready]
set_output_delay {*}$outside -min 0 [get_ports meas_tready]

# report stream
# rpt_tready drives the output register's load enable and the fifo read without a register, leaving 1,071 ps inside
set outside [at_mean_arrival sched_clk]
set rpt_outputs [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast}]
set_input_delay {*}$outside -max 750 [get_ports rpt_tready]
set_input_delay {*}$outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$outside -max 750 $rpt_outputs
set_output_delay {*}$outside -min 0 $rpt_outputs

# scan ports
# they carry no data in this mode and keep the measurement stream's budget so that their paths stay timed
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# chain 7 ends on sched_clk registers
set outside [at_mean_arrival sched_clk]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# reset inputs
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival sched_clk] 0 [get_ports sched_rst_n]
# the resets are asynchronous at the port and only reach their own domain's reset synchroniser
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n sched_rst_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n sched_rst_n}]

# clock crossings
# gray pointers, synchronised resets and fifo words selected by the synchronised write pointer settle within a core_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sched_clk]
# read pointer and reset release into the core side are bounded the same way
set_max_delay 1250 -ignore_clock_latency -from [get_clocks sched_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists between their edges
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sched_clk]
# same for the reverse direction
set_false_path -hold -from [get_clocks sched_clk] -to [get_clocks core_clk]

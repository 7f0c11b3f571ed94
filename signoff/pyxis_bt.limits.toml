kind = "block"
kit = "asap7"
cells = 100000                 # ceiling on the synthesised netlist: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "sched_clk"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "*"                     # both clocks in scan shift
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "*"                     # every port with a delay in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"                     # every port in every mode
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# the static drop assumes each macro at its full-activity draw, 2.5 mW (256x64) or 4 mW (256x128). macro_mw is
# added to the Liberty's own power, which follows the macro's access rate once its clock is gated and is never
# below its leakage (0.1289 mW), so each macro is charged at least its full-activity draw at any access rate
macro_mw = { fakeram_256x64 = 2.372, fakeram_256x128 = 3.872 }

[[goal]]
figure = "bench_sweep_cycles"  # workload run, FIGURE sweep_cycles
max = 1024

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 56% utilisation, 245.579 x 165.24 um
max = 40580

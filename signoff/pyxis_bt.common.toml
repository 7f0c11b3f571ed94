[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the scan ports carry no data in func and keep the measurement stream's budget there, so that their paths stay timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/platform/asap7_m7/lef/fakeram_256x64.lef",
       "build/platform/asap7_m7/lef/fakeram_256x128.lef"]

# reset ports enter through two flops that assert and release on the domain's clock
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "sched_rst_n"]
reason = "asynchronous reset ports, synchronised for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_report.read_gray", "u_report.write_gray"]
reason = "report FIFO pointers in Gray code, each through two flops into the other side"

[[crossing]]
scheme = "reset"
from = ["u_sched_reset_sync.reset"]
reason = "the report reset reaches the FIFO's write side only through its own two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_report.g_entry[*].word"]
to = ["u_report.rpt_tdata", "u_report.rpt_tlast"]
reason = "a FIFO entry is read only after the synchronised write pointer shows it written, and is not written again until the synchronised read pointer shows it read"

# the last scan chain passes from core_clk to sched_clk registers once
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of the last scan chain, transparent while core_clk is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_out is tied low in the RTL"

# every entry of the reciprocal table lies between 2^15 and 2^16, so the register's bit 15 always loads a 1 and
# synthesis ties it off
[[retimed]]
registers = ["u_combiner.reciprocal_c14"]
reason = "bit 15 of the reciprocal register loads a 1 from every table entry and is replaced by a constant in synthesis; from a random start it differs only until stage 14 first loads"

[[coverage.exclude]]
module = "pyx_engine_loop"
text = ["if (predict_p00[26])", "predicted.p01 = predict_p01[25] ?", "else if (update_p11[25:24]"]
reason = "every stored context has 0 <= P01 <= P00, so the predicted P00 and P01 sums are never negative and P11' - K1 P01' never exceeds P11'"

[[coverage.exclude]]
module = "pyx_engine_loop"
text = ["if (gain0_overflow)", "if (gain1_overflow)", "gain1_s8 <= gain1_product_s7[40] ?"]
reason = "0 <= P01' <= P00' <= S < 2^(e+1) and the reciprocal is below 2^16, so both gain products stay below 2^(e+17) and K0 and K1 below their limit of 2^19"

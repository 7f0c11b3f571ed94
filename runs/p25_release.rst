Run p25, release 2.1's second full run
======================================

Run p25 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout with build/ empty, on release
2.1's RTL as frozen at commit 0818af0 and the synthesis, scan and ECO mends that followed run p24. Its flow ran at
commit 07a3c5d, and the checkout was brought to 6a4f448 and then 9e2ace8 for the ECO stage, whose script is all that
those two commits change. A 4-thread CI run of 07a3c5d and 2- to 4-thread probes on the routed databases of p24 and
p25 shared the machine with it.

rtl check
---------

Run p24 failed sign-off's rtl check on 505 registers, 483 of them in u_ingest and 22 in the combiner's ratio stage.
Before this run, sign-off's rtl check alone (``signoff run --only rtl``, with files.odb pointing at the synthesis
database 1_synth.odb) was run on synthesised netlists of 0818af0:

======================================= ===================================================================
Synthesis                               rtl on the synthesised netlist
======================================= ===================================================================
p24's (``-noabc -booth``)               FAIL, as in p24 (u_ingest.mode[0] and reciprocal_c14[15] without partner)
``-noabc -booth -nofsm``                FAIL, 22 of 14,165 registers (u_combiner.ratio_high_c15), 178 s
the same, reciprocal_c14 as retimed     PASS, 7 of 7 items, 294 s
======================================= ===================================================================

Without -nofsm, Yosys finds u_ingest's packet mode register as a state machine and encodes it one-hot, and every
register whose next state reads the mode then fails to match. With -nofsm the mode keeps the RTL's three bits and
u_ingest matches by proof. Bit 15 of reciprocal_c14 loads a 1 from every entry of the reciprocal table (its entries
lie between 32,800 and 65,408), so synthesis replaces it with a constant, and from a random start the RTL's register
differs until stage 14 first loads. The check names retimed registers for such cases, and
signoff/pyxis_bt.common.toml lists the register there with that reason. Commits 901b544 and a181976. Why release 2.0,
with the same recoding, passed rtl in run p22 was not found.

With -nofsm the design has 82,189 cells (sign-off's count) and 13,975 scan flops, one fewer than p24. The first
start of this run stopped in placement, because the chain stitch refused a flop count whose remainder over eight is
seven::

    [ERROR FLW-0021] scan: 13975 flops cannot end with 89 sched_clk flops in the last chain

Only the last chain takes the sched_clk flops, and it is always one of the shorter chains, so the test had no
reason. Commit 07a3c5d keeps only the test that the last chain holds a core_clk flop, and the run was started again
from an empty build/.

Flow
----

The floorplan stage read an effective utilisation of 56.9%. At the tree stage the setup repair took 271 endpoints
from -95.4 ps to +0.096 ps, and the hold repair took 1,245 endpoints from -121.3 ps to +10.0 ps with 809 hold
buffers. Global routing cleared its overflow in 12 extra iterations, the slew repair added 355 buffers in 130 nets,
and the repair after it took setup from -66.6 ps over 298 endpoints to +0.078 ps and hold from -30.2 ps over 308
endpoints to +10.0 ps with 232 hold buffers. Detailed routing took 71 minutes and ended with
``[INFO DRT-0199]   Number of violations = 0.`` and no antenna violations. The flow reached its final database
2 h 9 min after the start.

Port skew
---------

In p24 the chains started and ended on four report FIFO words, whose clocks pass the entry's gate and three buffer
levels below it. A probe on p24's final database with sign-off's SS parasitics read
u_report.g_entry[52].word[61] at 460.1 ps against a mean of 358.9 ps over the port registers (sign-off: 427.4 ps
against 358.3 ps)::

    clkbuf_3_2__f_u_report.g_entry[52].entry_clock BUFx12f_ASAP7_75t_L fanout 9 in 430.660248 out 457.910858
    clkbuf_2_1_0_u_report.g_entry[52].entry_clock BUFx6f_ASAP7_75t_L fanout 2 in 389.236084 out 427.660095
    clkbuf_0_u_report.g_entry[52].entry_clock BUFx12f_ASAP7_75t_L fanout 4 in 332.338531 out 362.115082
    u_report.g_entry[52].u_entry_gate.u_cell ICGx1_ASAP7_75t_R fanout 1 in 290.577972 out 331.699799

The ECO stage now moves the clock pin of a core_clk port register that arrives more than 40 ps after the mean up its
buffer chain, never past a clock gate (commit eeff23e). A probe ECO stage of that commit on p24's routed database
(FLOW_VARIANT eco2, 4 threads, 2 h 20 min) moved four pins, and sign-off's clocks check on its result then failed
on the other side::

    fail port_skew/func/SS/core_clk: 0.067173 ns (at most 0.0625), u_core_reset_sync.reset_early$_DFF_P_/CLK at 0.2911, mean 0.3583; 1 of 84 port registers over

The early reset's register drives meas_tready through logic, so it is a port register although no buffer chain
joins it to a port. Commit 6a4f448 takes the registers of outputs from the startpoints of their paths (84 on
core_clk, sign-off's count) and gives a register more than 40 ps early a clock buffer in front of its pin. The head
of the stage on p24's routed database gave that register one BUFx2 (311.2 ps to 334.2 ps in the session).

p25's ECO stage had started at 07a3c5d, and was stopped and started again at 6a4f448. Both sessions moved the same
eight pins on p25's routed database, six by one level and two by two, and the second, which reads all 84 port
registers, found none early. The stage repaired
hold with 62 buffers, routed 216 changed nets and 141 nets with a wire end on a tile edge without violations, read
-33.8 ps of hold after its extraction, with 14 endpoints under its 9 ps margin, put a delay cell in front of each, and
ended at +12.91 ps of setup and +9.01 ps of hold in its session. Sign-off on that database::

    PASS  rtl          7 of 7 items passed, 734 s
    FAIL  clocks       14 of 16 items passed, 563 s
            fail slew/func/TT: 120.73 ps (at most 60), u_report.g_entry[34].word[45]$_DFF_P_/CLK; 2 of 13993 pins over
            fail slew/shift/TT: 120.73 ps (at most 60), u_report.g_entry[34].word[45]$_DFF_P_/CLK; 2 of 13993 pins over
    SIGNOFF FAIL pyxis_bt (not signed off): 26 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Port skew passed at every corner (core_clk 40.2 ps at SS, the worst now an early input register), and so did rtl
(13,327 registers by proof, 0 differences in 64 random runs). The two pins over the slew limit are the two moved by
two levels, which hang on the root net of their entry's tree and its long wires. Commit 9e2ace8 drives a pin moved by
more than one level through a BUFx4f placed beside it (369.7 and 378.2 ps in the session against a mean of
346.1 ps), and the ECO stage and sign-off ran again. Setup at that point was +16.2 ps at SS, hold +8.48 ps at FF,
power_mw 63.80 mW and the drop 0.87%.

Final database
--------------

The ECO stage at 9e2ace8 moved the same eight pins and put a BUFx4f beside each of the two moved by two levels. It
repaired hold with 62 buffers, routed 218 changed nets and 141 nets with a wire end on a tile edge without
violations, read -51.0 ps of hold after its extraction with 39 endpoints under its margin, put a delay cell in front
of each, and ended at +12.91 ps of setup and +8.92 ps of hold in its session. Sign-off on the final database::

    FAIL  rebuilt      1 of 7 items passed, 0 s
    FAIL  clocks       15 of 16 items passed, 647 s
            fail port_skew/func/SS/core_clk: 0.082253 ns (at most 0.0625), u_report.g_entry[34].word[45]$_DFF_P_/CLK at 0.4298, mean 0.3475; 2 of 84 port registers over
    PASS  rtl          7 of 7 items passed, 924 s
    SIGNOFF FAIL pyxis_bt (not signed off): 26 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The clock-pin slew passes (44.7 ps at TT), but the two buffered registers now arrive 82.3 ps after the mean at SS,
later than before any move. A probe on the final database with sign-off's SS parasitics shows why: two levels up is
the output net of the entry's clock gate itself, an ICGx1, which now drives the tree's root buffer and two wires of
20 and 45 um to the new buffers, so the gate's edge slows to 224.5 ps and its delay grows to 112.8 ps::

    eco_port_clock_120451 226476 116370 BUFx4f_ASAP7_75t_L fanout 1 in 421.911896 out 461.973480 slew 15.971157
    u_report.g_entry[34].u_entry_gate.u_cell 181710 113940 ICGx1_ASAP7_75t_R fanout 3 in 295.525360 out 408.325897 slew 224.502213

The same gate's output net took the unbuffered pins in the run at 6a4f448, which gave them 120.7 ps of slew. The
session's estimates (369.7 and 378.2 ps) had no parasitics for the new wires. The step should stop below a net that
a clock gate drives, which it does not do yet.
TT (50.9 ps) and FF (33.5 ps) are met. rebuilt compared p24's timing models, and views/ now holds this database's six
models (the abstract is unchanged byte for byte). runs/signoff.csv is this run's --record. The mend is still open
(README, Open): moves that stop below a net driven by a clock gate, or chain ends that the stitch keeps off the
report FIFO's entry trees, are the candidates, and neither was tried.

Figures on the final database (sign-off, mode func unless named):

============================ ================ ================ ================
Figure                       SS               TT               FF
============================ ================ ================ ================
setup, func                  +16.2 ps         +357.3 ps        +465.4 ps
setup, shift                 +4,546.7 ps      +4,646.0 ps      +4,706.3 ps
hold, func and shift         +11.9 ps         +13.0 ps         +8.48 ps
port skew, core_clk          82.3 ps          50.9 ps          33.5 ps
port skew, sched_clk         56.3 ps          44.0 ps          37.4 ps
============================ ================ ================ ================

Power on the workload at TT: power_mw 63.81 mW, of which macros 43.70 mW, combinational 8.95 mW, sequential
6.81 mW, clock network 4.34 mW (leakage 1.90 mW within these). workload_power_mw is 33.68 mW against the goal of
46.0 mW. The static drop at those 63.81 mW is 6.11 mV (0.87%) on VDD at measurement buffer 7 and 5.54 mV (0.79%) on VSS at
measurement buffer 0 (sign-off's ir check).

Synthesis gave 82,189 cells, and the final database has 86,597 placed cells at 61.8% utilisation, 0 router
violations and 0 DRC markers beyond the stock ones. rtl proved 13,327 of 14,165 registers and found no difference
in 64 random runs, equiv, gatesim (24 of 24), crossings and every other check passed.

make macro-clock-offset on the final database with sign-off's FF parasitics puts the macros' clock pins at least
15.2 ps (mean 39.4 ps) ahead of their input registers, against release 2.0's -5.1 ps and the plan's 15.6 ps, and
make hold-cells counts 1,483 hold cells (885 at register D pins, 597 at SI pins, 1 at a macro input)::

    OFFSET min 15.2 mean 39.4 ps, input registers against the macro clock pin
    HOLD cells 1483

Every own script passed on the final database: four-state, SLVT share (2.59%, 2,240 of 86,597), scan flush (seven
chains of 1,747 flops and one of 1,746), clock power (4.340 mW), macro clock gates, clock-pin slew at SS (50.1 ps
against 60 ps), floorplan and the hand-off check (worst arc 1.27 ps), each with its self-test failing its bad input. The drop report of make views reads::

    power 63.81 mW, 43.70 mW of it in the memories
    on the workload (sign-off's workload_power_mw, power_mw less 30.128 mW): block 33.68 mW, memories 13.58 mW
    VDD          6.1      0.87       1.4  pass    u_meas_buffers.g_buffer[7].u_buffer.u_macro (234.89, 142.224)
    VSS          5.5      0.79       1.5  pass    u_meas_buffers.g_buffer[0].u_buffer.u_macro (10.52, 141.84)

The flow ran 2 h 9 min to its final database. The ECO stage ran 42 minutes at 07a3c5d before it was stopped, 1 h
at 6a4f448 and 57 minutes at 9e2ace8, each sign-off about 15 minutes. Not run: ``signoff run --release``, since
sign-off failed.

A probe ECO stage with that stop, and without the buffer of 9e2ace8, was started on p25's routed database (14
threads) and stopped in its route. The same stage, committed as 8bb1df4, ran to sign-off on that database in the
next run's time, and runs/p26_release.rst records it.

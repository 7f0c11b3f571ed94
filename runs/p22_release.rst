Run p22 and release 2.0
=======================

Run p22 is ``make signoff FLOW_CORES=11`` in a clean checkout of commit e8ba55f with build/ empty. The commit
carries run p21's flow with commit dd9684a's ECO stage, and views/ and runs/signoff.csv hold run p21b's timing
models and record. A tree-stage and routing trial of 4 threads (t22b below) shared the machine with it.

Result
------

The run took 4 h 1 min (14,486 s), an hour more than p21 because of the trial beside it. Sign-off compared the
record and passed::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

The abstract and the six timing models came out byte for byte as committed, and every figure of the record as in
p21b: power 33.17 mW on the workload (clock network 4.444 mW), 82,197 placed cells, router violations 0, lines and
branches 100%, mutants 29 of 30 and 19 of 20. Every own script passed, each with its self-test failing its bad input:
four-state, SLVT share, removal-only platform, GDS layers, scan flush, clock power (4.444 mW against 8.2), macro clock
gates, clock-pin slew at SS (48.1 ps against 60), floorplan and the hand-off check (worst arc 1.47 ps).
``signoff run --release`` on the same build, with its own --out, passed as well (doc/release.rst).

Macro lead trials (t22a to t22c, t22b routed)
---------------------------------------------

In p21 the least lead of a macro over its input registers at FF was -5.1 ps, against release 1.3.1's 15.6 ps. Each
macro's least lead is against its macro_enable register, which sits on the register tree. The input registers behind
the wrapper's input gate lead by 35 ps or more. Measurement buffers 4 to 6 take their gates' clock from one copied
trunk driver at the north edge, fed from clknet_2_3_0_core_clk, which has 13 other loads. In sign-off's FF
extraction that copy's input arrives 44 ps after the trunk driver's output with a 157 ps edge, where the tree stage
had estimated 26 ps.

Each trial ran the tree stage of flow/clock.tcl with one change on p21's placed database (4 threads). t22b then went
on through global and detailed routing and the flow's final extraction. The figures are make macro-clock-offset at
FF and make hold-cells. p21's row is its routed database before the ECO stage, with the flow's extraction.

======== =============================================== ============ ============ ============ ===========
Trial    Copied trunk driver                             Least lead   Worst gate   Hold cells   All hold
                                                         (ps)         edge at SS   at macro     cells
                                                                      (ps)         inputs
======== =============================================== ============ ============ ============ ===========
p21      at the gates' centre, fed from the trunk        -4.1 routed  43.4 est.    41 routed    1,311
t22a     beside the trunk's driver, the driver's size    16.2 est.    120.3 est.   not routed   not routed
t22b     at the gates' centre, fed by a sized buffer     7.1 routed   43.1 est.    216 routed   1,489
         beside the trunk's driver
t22c     beside the trunk's driver, sized to BUFx24      16.0 est.    120.3 est.   not routed   not routed
======== =============================================== ============ ============ ============ ===========

t22a and t22c move the long wire from the copy's input to its output, and the estimate already gave the gates edges
of 66 to 120 ps at SS, which even a BUFx24 does not drive down. They were not routed. t22b lifted measurement buffers
4 to 6 to 14.5 to 20.6 ps once routed, but its extra stage cost measurement buffer 3 seven ps (7.1 against 14.2), and
the hold cells at the macro inputs rose from 41 to 216. None of the three reaches 15.6 ps, and none was taken. The
north-edge macros are about 57 um from the trunk's driver, and every path over that distance arrives about as late
as the register tree's own leaves there. A lead of 15.6 ps there needs a tree built for it, with a repeated spine to
the north edge, which is left open.

Not run: t22a and t22c past the tree stage, and sign-off on t22b's database.

Clock tree inputs
-----------------

make clock-tree-report now also reads the slew at every tree cell's input. On p21b's final database (the release's)
with its extraction, 69 of 2,054 inputs read over 60 ps at SS, the worst 162.4 ps at the root buffer of measurement
buffer 6's input gate, which an ICGx1 drives over 52 um. Release 1.3.1's database read 297 of 2,274, the worst
140.1 ps. The constraints set no slew limit on clock paths, and sign-off judges the register clock pins at TT, so
this is reported and not judged.

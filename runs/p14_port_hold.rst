Port hold and run p14
=====================

Release 1.0 (run p13) missed hold on one path, from scan_in[4] through its port buffer to
u_engine.g_delay[15].slot[1] SI, by 4.95 ps at SS and 2.35 ps at FF. The flow's ECO stage had timed the same path at
+13.2 ps and left it alone.

Cause
-----

The port budgets count from a register clock pin that at_mean_arrival picks for its clock arrival nearest the mean.
The pick depends on the corners loaded and on the parasitics that the session has at the moment it reads the
constraints. The ECO stage read the constraints before its parasitics, so the pick rested on clock nets without
wires. Sign-off reads its own extraction first and picks one register for each corner.

The path was timed on p13's ECO database (6_final.odb with its SPEF) in six sessions, each with the committed
constraints of mode func (2 threads each):

================================== ======================================= =============================
Session                            Reference register of core_clk          scan_in[4] hold slack (ps)
================================== ======================================= =============================
SS only, constraints first                                                 +13.20
FF only, constraints first                                                 +12.56
SS only, parasitics first          u_combiner.p_i_c7[6]                    -2.17
FF only, parasitics first          u_engine.u_sequencer.candidate_final    +2.63
SS and FF, parasitics first        u_meas_buffers.g_buffer[0]...read_done  +2.02 (worst corner)
sign-off, p13                      u_combiner.slope_c7[11] at SS           -4.95 (SS), -2.35 (FF)
================================== ======================================= =============================

The sessions that read the constraints first were not asked for their pick. With the parasitics first, a session
of both corners still reads the path 7 ps better than sign-off, because the pick differs by corner and sign-off's
extraction differs slightly from the flow's.

Fix
---

Commit 5fce506 makes three changes. The ECO stage reads the routed parasitics, then constraints/flow.sdc, then the
parasitics again (the port loads are timed wrongly until then). The tree stage estimates the clock nets' parasitics
before it reads the constraints. flow.sdc sets a minimum delay of 15 ps from every data input (meas_tdata,
meas_tvalid, meas_tlast, meas_tuser, rpt_tready, scan_in), so that every repair in the flow brings those paths to
15 ps of hold slack. On p13's database, set_min_delay 15 moved the reported slack of scan_in[4] from -2.17 to
-17.17 ps and of meas_tdata[3] from +112.82 to +97.82 ps, with the clock latencies and the hold uncertainty kept,
and left setup as it was.

Trial on p13's routed database
------------------------------

The ECO stage of 5fce506 was run on p13's routed base database at 4 threads (2 h to the GDS). Before its changes it
read hold at -13.27 ps with the margin (tns -41 ps). It added 17 cells, the same 4 clock buffers for 31 pins and the
27 moved output buffers as p13, 3 slew buffers and 10 hold cells, and routed 88 nets and 140 tile-edge nets again
with no DRT-1231:

========= ====== ===== ===== ==== ===
Iteration 0      1     2     3    4
ECO trial 2,300  932   882   20   0
========= ====== ===== ===== ==== ===

`signoff run --only slack` on the result:

===================== ============ ============ ========================================================
Mode and corner       Setup (ps)   Hold (ps)    Worst hold path
===================== ============ ============ ========================================================
func SS               +21.1        +25.0        u_report.g_entry[51].word[1] to word[4] SI
func TT               +354.3       +12.2        the same
func FF               +443.5       +4.0         u_combiner.offset_c11[9] to offset_c12[9] D
shift SS              +4,434.4     +25.0        as func
shift TT              +4,567.4     +12.2        as func
shift FF              +4,642.5     +4.0         as func
===================== ============ ============ ========================================================

The check failed only on the six pending rows of the hold miss, which had nothing left to hold. The other checks
were not run on this database.

Run p14
-------

Run p14 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit 5fce506 with build/
empty. Synthesis, floorplan and placement took 20 min, the tree stage 5 min, global routing 24 min, detailed routing
1 h 56 min, the final report 5 min, and the ECO stage 1 h 16 min to its GDS.

The tree stage put 29 buffers at slow clock pins. Before its repair, setup missed by 129.5 ps over 86 endpoints and
hold by 140.6 ps over 2,517 endpoints, with the 15 ps margin at the data inputs. The repair left setup at +0.27 ps
and hold at its 10 ps margin with 2,413 cells (p13: 2,386).

Global routing found no overflow. With its parasitics, repair_timing took setup from -64.3 ps over 195 endpoints to
+0.037 ps, and hold from -25.6 ps over 699 endpoints to +10.0 ps with 635 cells (p13: 634).

Detailed routing ended clean after ten iterations at 11 threads, with 540,186 um of wire and 869,716 vias. It stood at
two violations (M2 corner spacing and M4 spacing) for two iterations, and the first stubborn-tiles iteration cleared
them:

========= ======= ===== ===== ===== ==== === === === === ===
Iteration 0       1     2     3     4    5   6   7   8   9
Run p14   32,502  6,024 4,922 459   44   6   3   2   2   0
========= ======= ===== ===== ===== ==== === === === === ===

The ECO stage read the routed database at setup +13.7 ps and hold +2.3 ps in its own session, both corners, with
the input margin counted. It put 4 clock buffers at 31 clock pins over 50 ps at SS, moved 27 output buffers beside
their pins, and added 3 slew buffers and 3 hold cells: 10 cells, 74 nets routed again, and 138 more nets whose wires
ended on a tile edge. It routed clean in seven iterations, and its own extraction read setup +14.1 ps and hold
+4.0 ps. The database has 540,142 um of wire and 870,337 vias.

========= ======= ===== ===== ==== ==== ==== ===
Iteration 0       1     2     3    4    5    6
ECO, p14  2,493   943   909   61   15   15   0
========= ======= ===== ===== ==== ==== ==== ===

The first sign-off of ``make signoff`` read the ECO stage's database and failed, as it had to, on the committed views,
which were still p13's, and on the six pending hold rows, which had nothing left under them. Every other check passed::

    FAIL  rebuilt      0 of 7 items passed, 1 s
    FAIL  slack        36 of 42 items passed, 441 s
            fail pending/hold/func/SS: nothing fails under the pending row pyxis_bt:slack:hold/func/SS: remove the row
    SIGNOFF FAIL pyxis_bt (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

The own checks of that ``make signoff`` were stopped during the chain flush, since the next commit runs them again
on the same database. Commit 6b859ca then added the views of the ECO stage's database, runs/signoff.csv from that
sign-off and an empty signoff/pending, and ``make signoff FLOW_CORES=11`` ran again on it in the same checkout.
Every file that the flow reads is the same at 5fce506 and 6b859ca.

Sign-off of release 1.1
-----------------------

``make signoff FLOW_CORES=11`` on 6b859ca found the flow and the ECO stage up to date (only the base GDS was merged
again) and the views up to date, and ran sign-off in full on the ECO stage's database::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 582 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  clocks       16 of 16 items passed, 1336 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

========================= ============= ============= =============
Slack (ps), worst         SS            TT            FF
========================= ============= ============= =============
setup, func               +21.2         +361.8        +443.5
hold, func                +20.7         +11.8         +3.6
setup, shift              +4,436.4      +4,569.3      +4,644.2
hold, shift               +20.7         +11.8         +3.6
========================= ============= ============= =============

Setup TNS is 0 in every mode and corner. The worst hold path in every mode and corner is now inside the report FIFO,
u_report.g_entry[3].word[57] to the SI of u_report.write_gray[6]. scan_in[4], the miss of p13, no longer appears.

============================ =================================== ===================================
Figure                       p13 (after its ECO)                 p14 (after its ECO)
============================ =================================== ===================================
worst hold                   -4.95 ps (scan_in[4], SS)           +3.6 ps (FF)
worst setup at SS            +21.1 ps                            +21.2 ps
clock-pin slew at TT         41.6 ps                             41.7 ps (limit 60)
core_clk latency at SS       371 ps                              371 ps
clock skew                   131.0 ps                            131.3 ps
port register skew           24.4 ps                             26.0 ps (limit 62.5)
data slew at SS              275.6 ps                            281.6 ps (limit 320)
power on the workload        63.6 mW (memories 38.1)             63.6 mW (memories 38.1)
static drop VDD, VSS         0.78% (5.47 mV), 0.80% (5.60 mV)    0.78% (5.47 mV), 0.80% (5.60 mV)
DRC beyond stock markers     0 (65,342 markers)                  0 (65,352 markers)
router violations            0                                   0
wire, vias                   540,091 um, 870,554                 540,142 um, 870,337
placed cells                 84,017                              84,042
utilisation final            62.3%                               62.3%
hold cells (tree, routing,   2,386, 634, 6                       2,413, 635, 3
ECO)
============================ =================================== ===================================

Clock arrival at the mean register: core_clk 371, 282 and 234 ps and sched_clk 243, 184 and 152 ps at SS, TT and FF.

.. image:: p14_layout.png

Layout of p14's ECO stage database (make picture).

.. image:: p14_ir_drop.png

Static drop of VDD (left) and VSS (right) on p14 from sign-off's pin voltages (scripts/ir_map.py, make views), blue
for none and red for 5.6 mV.

Own checks
----------

``make -k signoff-own`` in the same ``make signoff`` read the ECO stage's database, and every check passed: the
four-state check and its self-test, the removal-only platform check and its self-test, the GDS layer check and its
self-test, SLVT at 1.10% (923 of 84,042 instances) and its self-test, the chain flush through all eight chains (two
of 1,689 and six of 1,688 flops, 13,506 in all) and its self-test, and the floorplan check. All views were written.
The hand-off check passed in both parts, every arc of the six timing models within 1.23 ps of the block's own timing,
and its self-test passed.

Not checked: the 15 ps margin rests on the one difference measured on p13 (7 ps). p14's own extraction and sign-off
were not compared path by path at the inputs.

Run p15
-------

Run p15 is ``make signoff FLOW_CORES=11`` in a clean checkout of 6b859ca with build/ empty, to show whether a clean
rebuild of the release commit gives the committed views again. Its databases were compared with p14's by sha1sum:

=============================== ================
Database                        Same as p14
=============================== ================
1_synth.odb                     yes
2_1_floorplan.odb               yes
2_floorplan.odb                 yes
3_3_place_gp.odb (chains)       yes
3_5_place_dp.odb                yes
4_cts.odb                       yes
5_1_grt.odb                     no (72 bytes longer, 14 MB differ)
=============================== ================

1_2_yosys.v differs only in the checkout's path in its source attributes. The global-route stage's log of p15 equals
p14's in every repair figure (310 buffers in 146 nets for slew, 275 buffers and 621 resized cells for setup to
+0.037 ps, 635 hold cells), so where the databases part was not found. The first iteration of p15's detailed
routing ended with 32,502 violations, as p14's did. p15 was still in its second iteration when this record was
written.

The release run (p13)
=====================

Run p12 left three small misses before its ECO stage and an ECO stage that had not routed through. Each miss was
traced on p12's own databases, fixed in the main flow, and run p13 rebuilt the block from a clean checkout.

Changes after p12
-----------------

Clock leaves
~~~~~~~~~~~~

The 15 slow clock pins of p12 (up to 78 ps at SS and 75.3 ps at TT) sat in the 15 um channel between the two track
stores, on leaves of the engine loop's stages 13 and 14 whose drivers stood west of track store 0. The leaf
clknet_4_11 of stage 14, for example, had its BUFx24 at x 192.2 um and 12 sinks from x 192.4 to 219.3 um, across the
macro (x 194.8 to 211.6 um). The placement estimate at the tree stage takes the wire straight over the macro, and saw
none of these pins over 40 ps. The routed wire goes round it.

A scan of every clock net's sinks against the macro outlines found eight register leaves across a macro in p12's tree
(leaves of 16 sinks within 25 um). The builder's span ran up to 28 um, a little over its diameter, and the track
stores are 16.7 um wide. flow/clock_tree.tcl now holds register leaves to 14 um. The tree stage was run again on p12's
placement (3_place.odb, 6 threads):

=============================== ================ =============== ==================
Tree stage on p12's placement   Leaves across a  Slow-pin        Hold cells after
                                macro            buffers         repair
=============================== ================ =============== ==================
p12, leaves within 25 um        8                18              2,555
leaves within 14 um             0                29              1,604
=============================== ================ =============== ==================

Scan ports
~~~~~~~~~~

scan_in[3] met its chain's first SI with no buffer in p12, and its hold path missed by 21.2 ps at SS. The flow
buffers its ports before the chains exist, and the other seven scan_in ports had picked up a hold cell on the way.
flow/scan_chains.tcl now puts a BUFx2 beside each scan_in pin, as it did for scan_out. The nets of the tree stage's
slow-pin buffers are now found from a load pin and marked as clock nets, since insert_buffer adds a number to the
name that it is given.

ECO stage on p12
~~~~~~~~~~~~~~~~

The ECO stage was tried a third time on p12's routed database (the second had ended with the session), with the
tile-edge scan of the router's first three passes (136 nets), at 4 threads. It added the same 16 cells as the first try, and routed clean with no DRT-1231 in seven
passes and 1 h 41 min:

========= ======= ====== ==== === === === ===
Iteration 0       1      2    3   4   5   6
ECO, p12  2,015   1,034  975  24  4   4   0
========= ======= ====== ==== === === === ===

It then stopped without writing its database::

    [ERROR ODB-0269] Unable to open $::env(REPORTS_DIR)/eco_route_drc.rpt to write markers

The router's command had been passed to tee in braces, so the marker file's path reached it unread. flow/eco.tcl now
passes the command as a list. The same change added a retry: if the router stops with DRT-1231, the named pin's net
loses its wires and the route starts again, at most four times. A database in which no cell changed keeps its wires.

Hand-off arc
~~~~~~~~~~~~

The hand-off check of p12 found rpt_tdata[49]'s clock-to-output 2.12 ps apart between its timing model and the block's
own timing (limit 2 ps). Its output buffer stood 6.3 um from the pin, and write_timing_model leaves that wire out. 31 of
the 75 output buffers stood more than 3 um from their pins. The ECO stage now moves each of them to the core edge
beside its pin and legalises it with the new cells. On p12's database, without routing, every output buffer then lay
within 2.7 um of its pin (the core edge is 2.2 um inside the die).

Run p13
-------

Run p13 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit d1f8a6a, with build/
empty. Two later commits changed only flow/eco.tcl (the tee fix and the output buffers), and the checkout was brought
to commit e66cad3 while the base flow was in detailed routing, before the ECO stage had started. Every file that the
base flow reads is the same at both commits.

The tree stage put 29 buffers at slow clock pins. Before its repair, setup missed by 129.5 ps over 86 endpoints and
hold by 140.6 ps over 2,514 endpoints, the read pointer synchroniser's first stage worst. The repair left setup at
+0.27 ps and hold at its 10 ps margin with 2,386 cells.

Global routing found no overflow. With its parasitics, repair_timing took setup from -64.3 ps over 195 endpoints to
+0.037 ps, and hold from -25.6 ps over 698 endpoints to +10.0 ps with 634 cells::

    final |       0 |     634 |            0 |    +0.3% |  10.001 |   0.000 | u_engine.u_loop.context_s14[99]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 634 hold buffers.

Detailed routing ended clean after nine iterations in 1 h 45 min at 11 threads, with 540,194 um of wire and 870,072
vias:

========= ======= ===== ===== ===== ==== === === === ===
Iteration 0       1     2     3     4    5   6   7   8
Run p13   32,396  5,869 5,235 412   47   9   5   5   0
========= ======= ===== ===== ===== ==== === === === ===

The ECO stage read the routed database at setup +14.8 ps and hold +0.48 ps (its own session, both corners). It put
4 clock buffers at 31 clock pins over 50 ps at SS, moved 27 output buffers beside their pins, and added 3 slew buffers
and 6 hold cells: 13 cells, 80 nets routed again, and 140 more nets whose wires ended on a tile edge.
It then routed clean in five iterations and 47 min, and its own extraction read setup +13.9 ps and hold +3.8 ps:

========= ======= ===== ===== ==== ===
Iteration 0       1     2     3    4
ECO, p13  2,273   912   884   19   0
========= ======= ===== ===== ==== ===

Sign-off
--------

The first ``signoff run --record`` of ``make signoff`` read the ECO stage's database and ended SIGNOFF FAIL, as it had
to: the committed views were still p12's (rebuilt), and the pending rows for clock slew and port buffers had nothing
left under them (clocks, electrical). Every other check passed except slack, open on one hold path::

    FAIL  rebuilt      0 of 7 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row pyxis_bt:electrical:port_buffers: remove the row
    OPEN  slack        30 of 36 items passed
            fail hold/func/SS: -0.004952 ns (at least 0), scan_in[4] to u_engine.g_delay[15].slot[1]$_DFF_P_/SI; 1 of 28327 endpoints miss
    FAIL  clocks       16 of 18 items passed
    SIGNOFF FAIL pyxis_bt (not signed off): 25 passed; failed: clocks, electrical, rebuilt; open: slack

The views of the ECO stage's database were then committed with runs/signoff.csv and signoff/pending, and
``make signoff`` ran again on that commit in the same checkout (Release 1.0 below).

========================= ============= ============= =============
Slack (ps), worst         SS            TT            FF
========================= ============= ============= =============
setup, func               +21.1         +354.3        +443.5
hold, func                -4.95         -2.15         -2.35
setup, shift              +4,434.4      +4,567.4      +4,642.5
hold, shift               -4.95         -2.15         -2.35
========================= ============= ============= =============

Setup TNS is 0 in every mode and corner. Every hold miss is the path from scan_in[4] through its new port buffer to
u_engine.g_delay[15].slot[1] SI, with a second endpoint at FF (-3.41 ps in all).

The flow timed that path with room to spare. The scan ports' input delays count from the register whose clock arrival
is nearest the mean (constraints/func.sdc), and that register is picked anew in each session. The flow's sessions
load SS and FF together, sign-off loads one corner at a time, and the two picked different registers. Timed at SS
on the final database with each session's resolved constraints, the path reads::

    flow's constraints       reference u_engine.g_track[0].u_track.macro_write_data[111]   launch 361.26 ps   slack +13.20 ps
    sign-off's constraints   reference u_combiner.slope_c7[11]                             launch 344.60 ps   slack  -3.5 ps

The 16.7 ps between the two launches is the whole miss. Every port budget rests on the same choice, and the other
inputs had more hold slack to give.

============================ =================================== ===================================
Figure                       p12 (before its ECO)                p13 (after its ECO)
============================ =================================== ===================================
clock-pin slew at TT         75.3 ps on 15 pins                  41.6 ps (limit 60)
core_clk latency at SS       365 ps                              371 ps
clock skew                   128.5 ps                            131.0 ps
port register skew           28.3 ps                             24.4 ps (limit 62.5)
data slew at SS              none over 320 ps                    275.6 ps worst
unbuffered ports             scan_in[3]                          none
power on the workload        62.6 mW (memories 38.1)             63.6 mW (memories 38.1)
static drop VDD, VSS         0.78% (5.47 mV), 0.79% (5.54 mV)    0.78% (5.47 mV), 0.80% (5.60 mV)
DRC beyond stock markers     0 (65,137 markers)                  0 (65,342 markers)
router violations            0                                   0
wire, vias                   541,207 um, 868,855                 540,091 um, 870,554
placed cells                 83,979                              84,017
utilisation final            62.2%                               62.3%
hold cells (tree, routing)   2,555 and 663                       2,386 and 634, and 6 in the ECO
============================ =================================== ===================================

Clock arrival at the mean register: core_clk 371, 282 and 234 ps and sched_clk 242, 184 and 152 ps at SS, TT and FF.

.. image:: p13_ir_drop.png

Static drop of VDD (left) and VSS (right) on p13 from sign-off's pin voltages (scripts/ir_map.py), blue for none and
red for 5.6 mV.

Own checks
----------

``make -k signoff-own`` in the same ``make signoff`` read the ECO stage's database, and every check passed: the
four-state check and its self-test, the removal-only platform check and its self-test, the GDS layer check and its
self-test, SLVT at 1.10% (923 of 84,017 instances) and its self-test, the chain flush through all eight chains (two
of 1,689 and six of 1,688 flops) and its self-test, and the floorplan check (the frozen die and core, 56.0% at the
floorplan, macros, channels, pins, chains, layers). All views were written. The hand-off check passed in both parts:
every pin on its own edge at or below M7, and every arc of the six timing models within 1.28 ps of the block's own
timing (p12: 2.12 ps on rpt_tdata[49]). Its self-test passed.

Not checked: the fix for the hold miss above has not been written or run. Leaves of 14 um were tried on p12's
placement only before p13 used them, and p13's own tree took 2,386 hold cells, not the 1,604 of that trial.

Release 1.0
-----------

Commit 20346b9 added the ECO stage's views, runs/signoff.csv and signoff/pending to the record above, and
``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` ran again on it in the same checkout. The flow and the ECO stage
were up to date (only the base GDS was merged again, in 20 s), the views were up to date, and sign-off and the own
checks ran in full on the same database. runs/signoff.csv came out unchanged::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 441 s
    OPEN  slack        30 of 36 items passed, 456 s
    PASS  clocks       16 of 16 items passed, 916 s
    SIGNOFF OPEN pyxis_bt (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

Every own check passed again, with the same figures. ``signoff run --release`` on the same build
(build/signoff_release) failed on slack alone, since the release bars leave nothing open::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL pyxis_bt (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

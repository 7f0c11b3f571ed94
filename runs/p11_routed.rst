Routed block and first whole sign-off (p11)
===========================================

Run p11 is the flow of commit d3eb341, built by ``make -f flow/flow.mk final`` with 8 threads in a folder of its own,
from synthesis to the GDS. Against p10 it has two changes, both read off p10's databases:

* scan_en was one net on 13,662 SE pins. func.sdc holds it at 0 by case analysis, so buffer_ports and repair left it
  alone (18 pF and 68 ns of slew once the enable is free), and hold repair never saw the paths into SI. The flow now
  reads constraints/flow.sdc, which is func with scan_en free.
* Detailed routing of p10 was slow, with most violations on M2 end-of-line rules, while global routing used 41% of
  M2 and 0.4% of M7. flow/global_route.tcl leaves more of M2 and M3 to pin access.

Sign-off then ran in full on p11's final database, before the ECO stage (``signoff run --record`` with
``-D final=build/flow/results/asap7/pyxis_bt/base``, the record in runs/signoff.csv). Its figures are below.

Placement, tree and global routing
----------------------------------

The placer's repair buffered scan_en (largest fanout afterwards 96). After the tree, setup met (+0.001 ps) and hold
repair took 2,775 endpoints from -124.6 ps to its 10 ps margin with 2,115 delay cells, against 3,035 in p9.

Global routing found no overflow. The demand on M2 fell by 31% and moved to M4 and M5::

    Layer         Resource        Demand        Usage (%)
    M2              407838        208366           51.09%      (p10: 301907)
    M3              770779        289537           37.56%      (p10: 311408)
    M4              865155        261050           30.17%      (p10: 179119)
    M5              980260         97536            9.95%      (p10:  63756)

With global-route parasitics setup missed by 74.9 ps over 216 endpoints and repair met it (+0.06 ps). Hold missed at
930 endpoints (-54.5 ps) and repair stopped at -19.9 ps (TNS -58.7 ps) after 116 buffers, against -115.6 ps in p10.

Detailed routing
----------------

Detailed routing took 1 h 57 min and ended clean, where p10 still had about 5,400 violations after four iterations:

========= ======= ===== ===== ===== ==== === === === ===
Iteration 0       1     2     3     4    5   6   7   8
Run p11   33,105  5,990 4,922 382   39   7   1   1   0
Run p10   41,667  8,003 6,856 n/a
========= ======= ===== ===== ===== ==== === === === ===

After the first iteration M2 held 2,040 end-of-line keep-out violations, against 2,919 in p10. The final database has
541,407 um of signal wire and 869,038 vias, 108,697 um of it on M2 and 2,398 um on M7.

Sign-off
--------

========================= ============= ============= =============
Slack (ps), worst         SS            TT            FF
========================= ============= ============= =============
setup, func               +23.0         +361.5        +465.9
hold, func                +22.5         +0.2          -25.9
setup, shift              +4,409.7      +4,544.0      +4,619.4
hold, shift               -131.1        -108.7        -97.8
========================= ============= ============= =============

The worst setup path in func at SS runs in the engine loop, from u_engine.u_loop.context_s0[25] to
u_engine.u_loop.held_s1[20] (+23.0 ps). In shift the lockup latch's path to the first sched_clk flop is the worst
(+4,409.7 ps). Hold in func misses at FF on 24 SI pins of FIFO entries,
from one entry's QN to the next entry in the chain (u_report.g_entry[29].word[57] to u_report.g_entry[12].word[13],
-25.9 ps). Hold in shift misses on the first stages of the read pointer synchroniser (u_report.read_gray[4] to
u_report.u_read_pointer_sync.stage1[4], -131.1 ps at SS): one tester clock drives both clock ports in shift, and the
core_clk tree arrives about 140 ps after the sched_clk tree, while func has no hold relation between the clocks.

======================= ===================================================================================
Check                   Result
======================= ===================================================================================
routing                 pass, 0 router violations
drc                     pass, 0 violations beyond the stock markers (64,613)
lvs                     pass (asap7 has no LVS deck; signoff traces metal to the cells' pins); antenna N/A,
                        since the kit has no antenna rules
grid, placement, macros pass; 84,232 placed cells, utilisation 62.2%, core 38,816.8 um2, die 40,579.5 um2
power                   94.8 mW on the workload: internal 46.3, switching 8.6, leakage 1.9, memories 70.0
ir                      fail: VDD 3.37% (23.6 mV), VSS 4.41% (30.9 mV) against 3%
clocks                  fail: clock-pin slew 145 ps at TT against 60 on 34 pins; latency 373 ps at SS,
                        skew 135 ps, port registers within 51 ps of the mean
electrical              fail: slew 368 ps against 320 at SS on 11 pins of FIFO entries; scan_out[0] to
                        scan_out[4] driven by flops with no buffer
function, logic         pass: bench, coverage (100% lines and branches), mutants (29 of 30, 19 of 20),
                        gatesim, size, equiv, rtl, structure, crossings
sdc, constrained,       pass
exceptions, corners,
parasitics
======================= ===================================================================================

The project's own checks on the same database (``make -k signoff-own`` with its FINAL_* paths on the base database)
passed: the chain flush through all eight chains (1,689, 1,689 and six of 1,688 flops) and its self-test, the
four-state reset check, SLVT at 1.16% of instances, the floorplan check, the removal-only platform check and the GDS
layer check. The constraints set no slew limit on clock paths, so no clock-pin slew check of the project's own ran.

.. image:: p11_ir_drop.png

Static drop of VDD (left) and VSS (right) from sign-off's pin voltages (scripts/ir_map.py), blue for none and red for
30.9 mV. The drop grows with the distance from the bumps (50 um apart) and is largest along the west and east edges of
the core, about 45 um from the nearest column of VSS bumps (x = 46.4 and 197.6 um). The workload drew 94.8 mW, where
the plan estimated about 60 mW, 70 mW of it in the memories' Liberty and stated power.

ECO stage
---------

The ECO stage was run on this database with the changes that the sign-off asked for: flow.sdc gives the crossings a
minimum delay of 0 with clock latency (their shift-mode hold), a clock buffer goes beside the slow pins of each leaf
over 50 ps at SS, each output port driven by something other than a buffer gets a BUFx2, and repair_design takes slews
within 10% of the limit. With extracted parasitics it started from setup +17.3 ps and hold -130.1 ps, and put in 16
clock buffers for 78 pins, 5 port buffers, 27 slew buffers and 91 delay cells for 85 hold endpoints, leaving no hold
miss in its own timing. Its detailed route, which should have rerouted the 269 changed nets, did not get through. Five
tries were made:

===== ================================================================ =============================================
Try   ECO session                                                      Detailed route
===== ================================================================ =============================================
1     extraction in the session, full global_route, then incremental   941,475 violations at 30% of iteration 0
2     extraction in the session, incremental global routing only       941,475 violations at 30% of iteration 0
3     as 2, with the unchanged nets' guides put back afterwards        941,475 violations at 30% of iteration 0
4     as 3, with the final report's SPEF read instead of extracting    stopped at 20% of iteration 0 on DRT-1231
5     as 4, with the wires of every net of a cell within 2 um of a     stopped at the same pin
      changed cell removed too (9,051 nets)
===== ================================================================ =============================================

::

    [ERROR DRT-1231] Pin u_report.g_entry\[37\].word\[22\]$_DFF_P_/D does not have access point

Sign-off's layout notes say that extract_parasitics drops the detailed router's patches, which fits the first three
tries, and flow/eco.tcl now reads the final report's SPEF. It no longer puts the guides back, which changed nothing
in try 3, so the committed script is try 4 without that step and has not been run as it stands. The pin that then has no access point belongs to an
unchanged FIFO flop, and removing its neighbours' wires did not give it one, so the cause lies in the cells placed
next to it rather than in routing. The later search found no placement change there at all, but a wire end on the
router's tile edge (runs/p12_closure.rst, ECO stage). No sign-off ran on an ECO result, and the misses of
slack, clocks and electrical above stand in signoff/pending with the figures of the database before the ECO.

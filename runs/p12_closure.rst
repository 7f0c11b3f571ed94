Closure changes and the release run (p12)
=========================================

Run p11's whole sign-off left four checks open: ir, slack (hold), clocks (clock-pin slew) and electrical (data slew and
unbuffered scan_out ports). Each was traced to its cause on p11's own databases, fixed in the main flow, and tried
there before run p12 rebuilt the block from a clean checkout.

Trials on p11's databases
-------------------------

Clock tree
~~~~~~~~~~

The tree stage was run again on p11's placed database (3_place.odb) with each change, and every clock pin's slew was
read at SS with placement parasitics, the estimate that the flow itself has at that point. In p11 the builder grouped
the 154 clock gates, which it counts as macro sinks, four at a time over up to 168 um, and the registers' leaves over
up to 50 um. The memories' clock pins hung on their gate's leaf at the far corner of the macro::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
    [INFO CTS-0206] Best clustering solution was found from clustering size of 10 and clustering diameter of 50.

============================================================== ============== ========== =========== ============
Tree stage on p11's placement                                  Pins over      Worst      core_clk    Hold cells
                                                               50 ps at SS    (ps)       latency     after repair
============================================================== ============== ========== =========== ============
p11 as built                                                   67             141.9      207 to 581  2,115
gates within 30 um, leaves of 16 within 25 um, BUFx4f at       58             142.2      n/a         2,562
memory clock pins
as above with BUFx12f, and a BUFx6f per 15 um group of         1              63.6       n/a         2,579
register clock pins over 40 ps
as above, with the clock gates' pins in the groups too         0              under 50   210 to 526  2,578
============================================================== ============== ========== =========== ============

The last row is what flow/clock_tree.tcl and flow/clock.tcl now build. Of its 17 group buffers, eleven went to leaves of
the engine loop's gated stages (0, 1, 2, 4, 7 and 15) beside the track stores, three to single sinks on trunk and
delay nets of core_clk (a flop and two clock gates) and three to the sched_clk register tree, which spans the core
from the reset synchronisers at the south edge. In the second row the memory pins still read 62 ps behind a BUFx4f,
whose load is mostly the macro's own clock pin.

The hold repair after the tree now also meets the crossings' shift-mode hold, which constraints/flow.sdc has asked for
since after p11: it took u_report.u_read_pointer_sync.stage1[4] from -135.3 ps to the 10 ps margin. That accounts for
part of the higher count of hold cells. The hold repair after global routing in p11 used buffers only, because the
stage sets the platform's dont_use list again after the project's script, and it stopped at -19.9 ps on the FIFO's SI
pins after about 800 tries on one endpoint::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 116 hold buffers.

flow/global_route.tcl now lets the delay cells in just before that repair, as the tree stage does. The misses at the
FIFO's SI pins are the links between two entries' groups in a chain: the chains keep the flops of one entry together,
so a link crosses from one entry's clock gate to another's only once per entry.

Static drop
~~~~~~~~~~~

The locked limits now state only the remainder of each macro's power over its Liberty view, so the memories total
38 mW where p11 counted 70 mW. The drop was measured again on p11's routed database with
``signoff run --only power,ir`` at 62.9 mW:

============================================================== ================ ================
Feed points                                                    VDD              VSS
============================================================== ================ ================
one point per rail (a bad input, to see the check fail)        75.4%, fail      54.4%, fail
p11's array, a point on the nearest strap per bump             2.27%            2.88%
new lattice, one point at the crossing nearest each bump       2.36%            2.07%
new lattice, 20 um pads (every strap crossing under the pad)   1.06%            0.80%
============================================================== ================ ================

p11's VSS array stood 46 um from the west and east core edges. scripts/bump_sources.tcl now places both rails on a
50 um lattice, VSS shifted by 25 um in x and y, with the origin that keeps the farthest core point within 43.4 um of
a bump of either rail. With pads the worst point of both rails is one clock delay buffer (delaybuf_6_core_clk) in the
channel between the track stores.

Electrical and ports
~~~~~~~~~~~~~~~~~~~~

The 11 slow pins of p11 were SI pins at the end of long scan links, 368 ps against 320 at SS after routing while the
repair after global routing had read them within the limit. Slews are now repaired to 80% of the limit
(SLEW_MARGIN 20). scan_out[0] to scan_out[4] were driven by the chains' last flops, because the flow buffers its ports
before the chains are stitched. flow/scan_chains.tcl now puts a BUFx2 before every scan_out.

Outline
~~~~~~~

The flow sets the outline frozen with the RTL (DIE_AREA and CORE_AREA) instead of deriving it from the utilisation and
aspect ratio. Run p12's floorplan log reads ``floorplan: core 241.22 x 160.92 um, utilisation 56.0%``.

Run p12
-------

Run p12 is ``make signoff`` in a clean checkout of commit 62dc3bc, with build/ empty and 8 threads. The floorplan took
the frozen outline, and placement stitched the chains with a buffer before each scan_out::

    floorplan: core 241.22 x 160.92 um, utilisation 56.0%
    scan chains: 13506 flops, 89 on sched_clk behind a lockup latch

The tree stage put 18 buffers at slow clock pins. Before its repair, setup missed by 132 ps over 99 endpoints in the
engine loop and hold by 130 ps over 2,578 endpoints, the read pointer synchroniser's first stage worst. The repair left
setup at +0.17 ps and hold at its 10 ps margin with 2,555 cells.

Global routing found no overflow (M2 51.4%, M3 37.7%, M4 30.1% of their resources). With its parasitics, repair_design
took 168 slew violations with 361 buffers at the 20% margin, and repair_timing took setup from -57 ps over 198
endpoints to +0.007 ps, and hold from -59 ps over 765 endpoints, the FIFO SI pins first, to +10.0 ps with 663 cells::

    final |       1 |     663 |            0 |    +0.3% |  10.004 |   0.000 | u_engine.u_loop.held_s11[22]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 663 hold buffers.

Detailed routing ended clean after six iterations in 1 h 57 min, with 541,206 um of wire and 868,855 vias:

========= ======= ===== ===== ===== ==== ===
Iteration 0       1     2     3     4    5
Run p12   33,358  6,025 4,926 384   61   0
========= ======= ===== ===== ===== ==== ===

Before the ECO stage, ``signoff run --only slack,clocks,electrical`` on p12's final database
(build/signoff_p12_base) left three small misses, against the four classes of p11:

* Setup met at +22.5 ps (func, SS). Hold missed on one path only, scan_in[3] to
  u_engine.u_loop.context_s12[96] SI, by 21.2 ps at SS, 14.3 at TT and 12.3 at FF.
* The FIFO slews of p11 were gone, and both slew rows of signoff/pending now failed as having nothing under them.
  scan_in[3] met logic with no buffer: the chains' stitching buffers each scan_out but joins each scan_in straight to
  its chain's first SI, and the other seven ports had picked up a hold cell on the way.
* 15 clock pins read up to 75.3 ps at TT against 60, all on one leaf of the engine loop's stage 13 beside track
  store 0 (u_engine.u_loop.context_s13[72] worst), where p11 had 34 pins up to 145 ps.

ECO stage
---------

The cause of p11's DRT-1231 was found on p11's own ECO database. Placement beside the pin had not changed at all
(u_report.g_entry[37].word[22] at (235116, 98820) R0 with the same neighbours, only the fillers gone). Its D pin is an
M2 bar from x 235400 to 235552 with its access point at (235521, 98937). The gcell step is 570 and the detailed
router's first pass works in tiles of seven gcells, so a tile edge lies at x 235410. The final route had split the D
net's wire exactly there, with a square end on the pin::

    NEW M2 ( 235305 98937 ) ( 235410 * 0 )
    NEW M2 ( 235410 98937 ) ( 235413 * 0 )

On a routed design the first pass takes a wire end on a pin inside a tile as that pin's connection. The left tile saw
the end at 235410 on D, but the pin's access point lies in the next tile, and the router stops with DRT-1231. A route
from scratch never meets the case, which is why p11's own route was clean. The database written just before the ECO's
route stopped on the same pin when routed in a fresh session. flow/eco.tcl now also removes the wires of every net
with such an end (36 nets on p11) and lets the router route them again from their guides.

On p11's database the stage then routed clean: 2,489, 1,059, 986, 16 and 0 violations over five iterations, 1 h 39 min
at 4 threads. The metal spacing markers on M1 and M2 (317 and about 600) stood through three iterations and cleared in
the fourth. Its routed and extracted timing left one hold miss of 5.4 ps behind one of its own clock buffers, whose
new net it had timed without wire parasitics during repair, and five memory clock pins between 52 and 74 ps.

The ECO stage was then run on p12's routed database at 8 threads. Its session found 25 clock pins over 50 ps at SS
and put in 5 clock buffers, 1 input port buffer (scan_in[3]), 2 slew buffers and 8 hold cells (16 cells, 31 nets),
and removed the wires of 31 more nets that ended on a first-pass tile edge. Its route went from 1,509 violations after
the first pass to 970 after the second, and stopped in the third::

    [ERROR DRT-1231] Pin u_combiner.g_calibration\[0\].u_calibration.macro_write_data\[25\]$_DFF_P_/SE does not have access point

The passes after the first shift the router's tiles by two and by five gcells, and the scan covered the first pass's
edges only. flow/eco.tcl now scans the edges of all three. A second try with that scan was started at the end of the
session and had not finished when this record was written, so no ECO result of p12 exists and the sign-off below is
that of p12's final database before the ECO stage. A third try routed clean and is recorded in p13_release.rst.

Sign-off
--------

``signoff run signoff/pyxis_bt.toml --record`` ran in full on p12's final database before the ECO stage
(``-D final=`` and ``-D results=`` on the release checkout's base results), with the abstract and timing models in
views/ built from the same database. The verdict is SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical
are open on the three items of signoff/pending. ir now passes.

========================= ============= ============= =============
Slack (ps), worst         SS            TT            FF
========================= ============= ============= =============
setup, func               +22.5         +356.5        +460.3
hold, func                -21.2         -14.3         -12.3
setup, shift              +4,403.9      +4,530.3      +4,602.1
hold, shift               -21.2         -14.3         -12.3
========================= ============= ============= =============

Setup TNS is 0 in every mode and corner. Every hold miss is the single path from scan_in[3] to
u_engine.u_loop.context_s12[96] SI (a second endpoint at FF), where p11 missed by up to 131 ps on 8 to 32 endpoints.

============================ =================================== ===================================
Figure                       p11                                 p12
============================ =================================== ===================================
clock-pin slew at TT         145 ps on 34 pins                   75.3 ps on 15 pins (limit 60)
core_clk latency at SS       373 ps                              365 ps
clock skew                   135 ps                              128.5 ps
port register skew           51 ps                               28 ps (limit 62.5)
data slew at SS              368 ps on 11 pins                   none over 320 ps
unbuffered ports             scan_out[0] to [4]                  scan_in[3]
power on the workload        94.8 mW (memories 70.0)             62.6 mW (memories 38.1)
static drop VDD, VSS         3.37%, 4.41%                        0.78% (5.47 mV), 0.79% (5.54 mV)
DRC beyond stock markers     0 (64,613 markers)                  0 (65,137 markers)
router violations            0                                   0
wire, vias                   541,407 um, 869,038                 541,207 um, 868,855
placed cells                 84,232                              83,979
utilisation final            62.2%                               62.2%
hold cells (tree, routing)   2,115 and 116                       2,555 and 663
============================ =================================== ===================================

Clock arrival at the mean register, from sign-off: core_clk 365, 278 and 230 ps and sched_clk 239, 180 and 148 ps at
SS, TT and FF. The hold cells did not fall: the tree stage now also meets the crossings' shift-mode hold, and the
repair after global routing now reaches its margin on the FIFO's SI pins instead of stopping short. The skew between
gated and ungated registers was not reduced further.

.. image:: p12_ir_drop.png

Static drop of VDD (left) and VSS (right) on p12 from sign-off's pin voltages (scripts/ir_map.py), blue for none and
red for 5.5 mV. The worst points are a memory's pins on VDD (buffer 7) and the clock buffer beside buffer 3's clock
pin on VSS.

Own checks and what went unchecked
----------------------------------

``make -k signoff-own`` ran on the same database with FINAL_RESULTS pointing at it: SLVT 0.94% (789 of 83,979
instances) and its self-test, the chain flush through all eight chains (two of 1,689 and six of 1,688 flops) and its
self-test, the four-state check, the removal-only platform check and the GDS layer check. The floorplan check passed,
with the outline settings and the database equal to the frozen die and core (40,579.5 um2 against at most 40,580)
and 56.0% at the floorplan. All views were written. The hand-off check's pins part passed, and its timing part failed
in func at ss on one arc, rpt_tdata[49] clock-to-output 2.12 ps apart against 2 ps (Liberty 389.89 ps, block
392.01 ps), with every other value within 1.59 ps. Its self-test passed. That miss stands in signoff/pending under
check-handoff.

A first try of those checks passed ECO_RESULTS instead, to point them at the database. The ECO stage's own rule,
which removes its target first, then matched p12's final database, removed it and began an ECO run of its own before
it was stopped. The database was written again by the flow's final report step from 6_1_fill.odb, and its netlist and
DEF came out identical to the first (md5), while the SPEF differs in its date line. Sign-off had finished reading the
database before this happened. The Makefile now has FINAL_RESULTS for that purpose.

Not checked: the ECO stage on p12 did not route through, so no sign-off ran on an ECO result, and release 1.0 was not
made. The clock buffers of flow/clock.tcl take suffixed names from insert_buffer, so the script does not mark their
nets as clock nets (timing still treats them as clock nets).

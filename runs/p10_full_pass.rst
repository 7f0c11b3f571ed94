First full pass (p10)
=====================

Run p10 is the flow of commit 91466ea (chains ordered by clock gate, macros clocked from their input gates' clock
pins), built by ``make -f flow/flow.mk final`` with 8 threads from the synthesised netlist and floorplan of p7, which
the same RTL and scripts had made. The flow read the constraints of that commit, in which scan_out[7] is still timed
against core_clk. The next commit (729cbf5) times it against sched_clk, and sign-off reads the committed file. Its tree stage gave the same
figures as p9.

Global routing found no overflow on any layer, with 20.8% of the M2 to M7 resources in use and 687,000 um of wire,
against 608,000 um in p7. Chains ordered by clock gate run further, since a gate's registers are spread over a unit::

    Total          4560245        947908           20.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 686986 um

With global-route parasitics setup missed by 118 ps over 222 endpoints, first in the engine's gate stage, and repair
met it (+0.01 ps, 662 cells resized, 232 buffers). Hold then missed at 951 endpoints, and repair stopped at -115.6 ps
(TNS -4.4 ns) after 216 buffers::

    final |  0 | 216 |  0 | +1.0% | -115.568 | -4402.660 | u_engine.u_loop.writeback_context[35]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst paths run between two stages of the engine loop, from context_s14 to writeback_context, one cell apart.
The capturing stage's clock gate (u_engine.u_loop.g_stage[15].u_gate) was clocked about 180 ps after the launching
one at the fast corner. Its leaf buffer (clknet_leaf_32) and the gate's own output took 112 ps and 94 ps, where the
placement estimate of the tree stage had given a few tens of ps, so the skew comes from the routed clock wires rather
than from the tree's structure. These paths keep over 1 ns of setup slack, so delay cells can take them, which the ECO
stage does (flow/eco.tcl puts an HB4xp67 in front of each pin that still misses hold after repair).

Global routing took 60 minutes, 20 of them in hold repair. Detailed routing took 39 minutes for its first two
iterations and left 8,003 violations, most of them end-of-line keep-out and spacing on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing      17    238      0    969      0    278      0     18      0      1      0      0
    Metal Spacing        0    188      0    474      0    110      0     25      0      7      0      1
    Short                0    337      7    167      0     82      0      1      0      0      0      0
    eolKeepOut           0   2919      0    265      0    162      0      9      0      0      0      3

The third iteration ended at 6,856 and the fourth was near 5,400, so the router was still far from a clean result
when this record was written, and it had not reached the final database, the GDS or extraction.

Sign-off checks were run on the databases that existed, each with ``signoff run --only`` and its own output folder:

============================================ ============================ ========================================
Database                                     Checks                       Result
============================================ ============================ ========================================
clock tree (4_cts.odb, as p9)                size, structure, equiv,      pass; crossings failed on scan_out[7],
                                             gatesim, rtl, crossings      timed against core_clk
global route (5_1_grt.odb), commit 729cbf5   placement, macros, grid,     pass but grid: 19,896 supply pins of
constraints                                  crossings, structure,        buffers added after the floorplan on no
                                             equiv, size                  net, which the final report would connect
============================================ ============================ ========================================

rtl took 939 s and left 841 of 42,192 compare points to 20,000 random cycles. The placement check gave a core of
38,817 um2 and 12,946 um2 of cells. Not run on any database of p10: routing, antenna, power, ir, drc, lvs and every
timing check, which need the routed layout, and the project's own checks on a final layout (chain flush, floorplan,
SLVT share, GDS layers). signoff/pending lists each of them.

A second start of p10's detailed routing from its global-route database was stopped in its second iteration, once
p10's placed database showed scan_en as one unbuffered net. Run p11 (p11_routed.rst) replaced it.

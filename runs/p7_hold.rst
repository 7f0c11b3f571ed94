Hold after the clock tree (p7 to p9)
====================================

Run p7 is the first pass of the whole flow at commit 07f1217, built by make from the synthesised netlist with 8
threads: scan flops stitched after global placement, the macros' clock pins taken off before the tree and hung on
the nearest ungated leaf net after it, and the delay cells (HB*) allowed in hold repair. Setup was met after each
repair, but hold cost more than the trial tree p5 did::

    [INFO RSZ-0046] Found 11652 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -133.696 | -133947.672 | u_ingest.port_data[4]$_DFF_P_/D
        final |  5 | 3212 |  0 | +4.6% | -57.666 | -4176.963 | u_ingest.port_data[12]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The database after the tree held 10,697 HB4xp67 cells named hold*, although RSZ-0032 reports 3,212. To find the
cause, those cells were removed again in a scratch session (build/analysis/hold_cause.tcl) and the misses at the fast
corner were sorted by endpoint:

========================= =========== ===========
Endpoint                  Misses      Worst (ps)
========================= =========== ===========
scan input (SI)           5,031       -102.5
data input (D)            1,253       -117.3
macro input               960         -120.3
========================= =========== ===========

The tree builder puts the 154 clock gates on one tree and the 244 ungated registers on another behind seven delay
buffers, and in p7 the ungated registers were clocked about 120 ps after the registers behind the gates (330 ps
against 210 ps at the fast corner). The scan chains, ordered by place alone, linked registers of both kinds at
every turn, and the macros hung on ungated leaves were clocked after the gated registers that drive their address
and data.

Run p8 built the same tree with clock_tree_synthesis -balance_levels from the same placement. Every figure of the
repair came out equal to p7, so the option changes nothing here and was not kept.

Run p9 (commit 91466ea, from p7's placement at the input placement step, 4 threads) orders each chain by clock gate,
so that neighbours share a subtree, and joins each macro's clock pin to the net at its wrapper's input clock gate:

============================ ============== ==============
Clock tree stage             p7             p9
============================ ============== ==============
Hold endpoints before repair 11,652         2,937
Hold TNS before repair       -133.9 ns      -18.7 ns
Hold after repair            -57.7 ps       -5.5 ps (one endpoint)
Delay cells                  10,697         3,035
Setup after repair           +0.06 ps       +0.08 ps
Instances (no taps, fill)    90,501         82,891
SLVT share                   0.61%          0.54%
============================ ============== ==============

p7's global routing then found no overflow (17.6% of the M2 to M7 resources in use) and missed setup by 62 ps over 173
endpoints before its repair, which met setup (+0.01 ps) and hold (+10.0 ps, its margin) with another 1,817 buffers.
Its antenna check, which has no rule to apply on asap7, ran for over 40 minutes and was stopped. The flow now skips
antenna repair (SKIP_ANTENNA_REPAIR). A copy of p7 went on from the tree with that setting, and was stopped early in
detailed routing, when p9 had shown the better tree.

Not run on p7, p8 or p9: detailed routing, extraction and any sign-off check.

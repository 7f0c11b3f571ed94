Run p23, release 2.1's first full run
=====================================

Run p23 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit 7a36d4f with build/
empty: release 2.0's flow on the RTL of the three repairs of release 2.1 (ingest beat count, acquisition gain, queue
of six deferred measurement writes), frozen at that commit. A 4-thread CI run of commit 3475b96 ran beside it.

Global routing
--------------

Synthesis gave the floorplan ``utilisation 56.9%``, and placement and the clock tree went through. Global routing
then stopped the flow 56 minutes after the start::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 12/30
    [INFO RSZ-0034] Found 128 slew violations.
    [INFO RSZ-0038] Inserted 288 buffers in 126 nets.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route had cleared its overflow in 12 of 30 extra iterations. Its report at iteration 10 puts the worst of
it at the clock roots of the report FIFO's 64 entries, whose BUFx12f root buffers stand together east of the centre
(about 173 to 192 um by 104 to 110 um)::

    srcs: net:clknet_0_u_report.g_entry\[54\].entry_clock net:clknet_0_u_report.g_entry\[25\].entry_clock ...
    comment: capacity:14 usage:208 overflow:194

The slew repair then added 288 buffers, and the incremental reroute, which has no extra iterations of its own to
spend, could not fit them. Trial t27 below had the same overflow at iteration 10 and cleared it in 11, and its reroute
after 356 buffers fitted, so the stage has little headroom left on M2 and M3, where flow/global_route.tcl cuts the
router's capacity by 55% and 40%.

Commit 9b87255 sets those adjustments to 50% and 35%. The stage run again on p23's clock-tree database at 7
threads, with that change alone, took 270 buffers and finished the reroute without congestion. A copy of the stage
that let the reroute end in congestion (7 threads) was stopped before its end. The checkout was then brought to
commit 9b87255, and ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` was started again in it. The flow went on
from the clock-tree database, since the RTL, the constraints and the flow's settings up to that stage are unchanged.

Trial t27: the queue of eight
-----------------------------

Trial t27 ran ``make eco FLOW_CORES=11`` on the repaired RTL with a queue of eight deferred writes (the RTL of commit
9d5ff55). Synthesis gave 82,910 cells against release 2.0's 79,872. make count-cells put the growth in
u_meas_buffers (4,684 cells against 2,248), of which the queue's 600 entry flops, its read multiplexer and the
second write path into each macro are the bulk. The floorplan stage then printed::

    floorplan: core 241.22 x 160.92 um, utilisation 57.2%

The outline is frozen, so the added cells raise the utilisation at the floorplan, and the floorplan check holds it to
56% +- 1. The trial routed clean (``[INFO DRT-0199] Number of violations = 0``) and was stopped in its ECO stage.

The bench and a monitor of the queue's occupancy then took the queue from eight entries to fewer. The monitor, a
scratch bench that the project does not keep, run on the bench's own cases and on 96 streams of random sweep sizes,
cut packets, source gaps and sink stalls, saw at most five entries in the bench's patterns and up to eight in the
random streams with a queue of eight. A full queue that takes a write in the cycle in which its oldest entry leaves
behaves as one entry deeper.

=============== ============= ============= ============= ============= ================
Entries, room   256/16        48/16         256/32        random groups lost after stall
=============== ============= ============= ============= ============= ================
8, free entry   10,843        2,523         11,392        11,651        113
8, or leaving   10,843        2,523         11,392        11,651        110
6, or leaving   10,843        2,523         11,392        11,651        110
5, or leaving   10,843        2,523         11,392        11,651        110
4, or leaving   12,418        2,694         12,886        12,318        not reached
=============== ============= ============= ============= ============= ================

The figures are core_clk cycles of the bench run alternating's four patterns and the cycles lost after its sink
stall. "Free entry" grants the write only when the tail entry is free, "or leaving" also when the oldest entry is
written in that cycle. With four entries the run stopped at its bound of four lost cycles a sweep before the stall.

Over the 96 streams, a monitor of each RTL (eight entries as in t27, six with the write taken as the oldest entry
leaves) lost the same cycles in 75, six entries lost more in 19 and fewer in 2, and 34,815 cycles in all against
33,727. Every difference lies in the 40 streams that send runs of two to seventeen cut packets into a bank that the
engine reads, where the queue holds rewrites of one address and a shift of a few cycles can make a sweep's last beat
wait for the next bank release (757 cycles more at most, 603 fewer). Both keep every write in order and never let the
engine read a queued user. The six-entry RTL gives 56.85% at the floorplan (the floorplan_utilisation of a floorplan
database of that logic, and 56.9% in p23's log), inside the band, and five entries were left aside for the margin that
the random streams show: the queue of six was full in 19 of the 63 streams that passed the bench's checks with both
RTLs. The other 33 stop at the bench's bound of four lost cycles a sweep with both, since their sizes change in more
than two steps.
Global routing, at commit 9b87255
---------------------------------

The first route needed 18 extra iterations and ended without overflow. The slew repair took 270 buffers in 121 nets
and the reroute fitted, and the timing repair ended at +0.07 ps of setup and +10.0 ps of hold at SS, with no
overflow left (M2 to M7 at 21.3% usage)::

    final |       5 |    1232 |      257 |     12 |    30 |    +0.1% |    0.072 |        0.0 |        0.0 |      0 |
    Total          4507554        960672           21.31%             0 /  0 /  0

Detailed routing started 3 h 14 min after the run's first start.

Clock tree trials for release 2.0 (t21a to t21g)
================================================

Release 2.0 gates every macro's clock and sizes the clock tree for power. The trials below decided how the flow
places and clocks the macro gates and how it sizes the tree. Each ran the tree stage alone (the flow's do-4_1_cts
with its own copy of flow/clock.tcl, 6 to 10 threads) from one placement of commit b6bd6e7, which already had the
macro gates, the u_ingest gates and the engine loop's single gate in its RTL. Every trial repairs setup and hold
after the tree as the flow does, and every one met setup at the tree stage.

The figures come from the project's own scripts on each trial's tree-stage database: make hold-cells (hold cells by
endpoint class), make macro-clock-offset (the macro's lead over its input registers at FF, macro_enable included),
scripts/clock_tree_report.tcl (tree cells, worst clock-pin slew at SS) and make power-estimate. The power estimate
takes the workload's activity from sign-off's power check run on trial t21a's database, whose workload simulation of
the release 2.0 netlist completed before the check stopped with "extraction found no routed net". All figures are
placement estimates, and the memories' share rests on the fakeram views, so every power figure here is an estimate.

Trials
------

======== ======================================= ========== ========= ====== ======= ============== =========
Trial    Macro gate's clock, tree                Clock (mW) Total     Hold   At      Lead min /     Worst
                                                            (mW)      cells  macro   mean (ps)      slew (ps)
                                                                             inputs
======== ======================================= ========== ========= ====== ======= ============== =========
1.3.1    BUFx12f on the input gate's leaf,       10.41      63.72     2,413  1       27.2 / 34.7    n/a
         BUFx24 throughout (run p16's tree)
t21a     net above the leaf, BUFx24              8.38       37.14     1,332  0       28.7 / 44.7    39.4
t21b     net above the leaf, sized               4.50       33.27     1,453  333     3.4 / 28.8     39.1
t21c     as t21b, gates moved up to a 28 ps      4.51       33.27     1,173  55      14.2 / 33.5    39.1
         lead before the slow-pin buffers
t21d     as t21c at 30 ps, after the slow-pin    4.51       33.27     1,187  2       27.1 / 35.6    111.9
         buffers
t21e     the leaf, sized, moves only where the   4.52       33.29     1,419  275     -3.3 / 20.2    45.5
         gate's edge stays under 40 ps
t21f     the leaf, sized, a BUFx4f behind each   4.52       33.29     1,404  173     -3.3 / 20.4    39.1
         input gate that leads by under 30 ps
t21g     the leaf, sized, moves to a 30 ps lead, 4.60       33.36     1,175  38      15.2 / 34.7    43.4
         trunk drivers copied for slow gates
======== ======================================= ========== ========= ====== ======= ============== =========

Release 1.3.1's row is that release's tree-stage database with release 1.3.1's own activity. An earlier tree of
release 2.0, before the engine loop's stages shared one gate and with the macro gate on the leaf and BUFx24
throughout, had 3,029 hold cells, 398 of them at macro inputs, and a lead of 16.8 / 28.0 ps.

Cause and choice
----------------

Sizing the tree is the clock lever: t21b draws 4.5 mW in the clock network against t21a's 8.4 mW, at the same hold
cell count within 10%. The tree had 2,002 BUFx24 and keeps 96 of them, on trunks that cross the core.

The sized tree shortens the input registers' clock paths more than the macros'. The input registers sit two or three
cells below the leaf (the input gate and its own small tree), the macro one cell (its gate), and small buffers with
light loads are faster than BUFx24 with the same loads. The macro's lead then fell to a few ps on some macros, and
their inputs took a hold cell each (t21b, t21e). Moving the gate up the tree restores the lead, but the nets above a
leaf are often trunks whose far ends gave the gates edges of up to 112 ps at SS (t21d). A buffer for slow pins in
front of a moved gate took most of the lead back (t21c). Delaying the input registers instead (t21f) cost hold cells
on the paths into them and still left 173 at the macro inputs.

t21g was taken into flow/clock.tcl (commit 940255a): the gate starts on the input gate's leaf, where the BUFx12f
stood, moves up one net at a time until the macro leads by 30 ps (twice at most), and the gates whose edge then reads
over 40 ps at SS get a copy of their trunk's driver at their centre, fed from the same net. On this placement the
gates moved 19 nets in all, seven drivers were copied, and the worst gate edge was 43.4 ps at SS in the estimate.
Two macros stay under release 1.3.1's least lead at its tree stage: measurement buffers 3 (15.2 ps) and 7 (22.3 ps),
both at their second move. Their inputs account for most of the 38 hold cells at macro inputs.

Not run: routing or sign-off of any trial. The full run p21 follows from commit 940255a.

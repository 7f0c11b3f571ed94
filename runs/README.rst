Runs
====

One row per flow run that decided something. Slacks are at the SS corner (0.63 V, 100 C) in mode func. Up to global
placement they are read with placement parasitics and ideal clocks, before any timing repair, as flow/ci_place.tcl
reports them. Later rows give the stage's own figures after its repair, with the figures before it in a note. Cell
area excludes macros and taps. A column reads n/a where the stage has no such figure or it was not taken.

===== ====================== ============ ========= ========= ========= ===== ======== ===== ========= ======== ========
Run   RTL and flow           Stage        core_clk  core_clk  sched_clk Hold  Overflow DRC   Cells     Placed   Cell
                                          WNS (ps)  TNS (ps)  WNS (ps)                       (synth)   insts    um2
===== ====================== ============ ========= ========= ========= ===== ======== ===== ========= ======== ========
p1    first integration      global place -50       -743      +793      n/a   n/a      n/a   79,054    84,932   11,695
p2    559866f                global place -93       -5,219    +749      n/a   n/a      n/a   78,887    87,214   11,855
p3    559866f, synth -booth  global place -9        -24       +762      n/a   n/a      n/a   79,373    82,915   11,423
p4    four-part products     global place -60       -848      n/a       n/a   n/a      n/a   81,021    n/a      12,056
p5    p3, flow/clock.tcl     clock tree   0         0         n/a       [2]_  n/a      n/a   79,373    99,400   n/a
p6    p5                     global route -88 [3]_  -7,476    n/a       n/a   0        n/a   79,373    n/a      n/a
p7    07f1217, make          clock tree   0 [4]_    0         n/a       -58   n/a      n/a   79,514    90,501   n/a
p7    07f1217, make          global route 0 [5]_    0         n/a       +10   0        n/a   79,514    n/a      n/a
p8    p7, -balance_levels    clock tree   0         0         n/a       -58   n/a      n/a   79,514    n/a      n/a
p9    91466ea, p7's place    clock tree   0         0         n/a       -5.5  n/a      n/a   79,514    82,891   n/a
p10   91466ea, make          clock tree   0         0         n/a       -5.5  n/a      n/a   79,514    82,891   n/a
p10   91466ea, make          global route 0 [6]_    0         n/a       -116  0        n/a   79,514    n/a      n/a
p11   d3eb341, make          clock tree   0         0         n/a       +10   n/a      n/a   79,514    n/a      n/a
p11   d3eb341, make          global route 0 [7]_    0         n/a       -20   0        n/a   79,514    n/a      n/a
p11   d3eb341, make          final [8]_   +23       0         n/a       -131  0        0     79,514    84,232   12,760
p12   62dc3bc, make signoff  clock tree   0 [9]_    0         n/a       +10   n/a      n/a   n/a       n/a      n/a
p12   62dc3bc, make signoff  global route 0 [10]_   0         n/a       +10   0        n/a   n/a       n/a      n/a
p12   62dc3bc, make signoff  final [11]_  +22       0         n/a       -21   0        0     79,514    83,979   12,752
p13   d1f8a6a, make signoff  clock tree   0 [12]_   0         n/a       +10   n/a      n/a   79,514    n/a      n/a
p13   d1f8a6a, make signoff  global route 0 [13]_   0         n/a       +10   0        n/a   79,514    n/a      n/a
p13   e66cad3, ECO stage     final [14]_  +21       0         n/a       -5    0        0     79,514    84,017   12,811
t14   5fce506 ECO on p13     final [15]_  +21       0         n/a       +4.0  0        n/a   n/a       n/a      n/a
p14   5fce506, make signoff  clock tree   0 [16]_   0         n/a       +10   n/a      n/a   79,514    n/a      n/a
p14   5fce506, make signoff  global route 0 [17]_   0         n/a       +10   0        n/a   79,514    n/a      n/a
p14   5fce506, ECO stage     final [18]_  +21       0         n/a       +3.6  0        0     79,514    84,042   12,814
p15   6b859ca, make signoff  global route 0 [19]_   0         n/a       +10   0        n/a   79,514    n/a      n/a
p16   2c8a33a, make signoff  clock tree   0 [20]_   0         n/a       +10   n/a      n/a   79,514    n/a      n/a
p16   2c8a33a, make signoff  global route 0 [20]_   0         n/a       +10   0        n/a   79,514    n/a      n/a
p16   2c8a33a, ECO stage     final [21]_  +21       0         n/a       +3.6  0        0     79,514    84,042   12,814
t16a  p16's place, gates 16  clock tree   0 [22]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
t16d  p16's place, margin 5  clock tree   0 [23]_   0         n/a       +5    n/a      n/a   n/a       n/a      n/a
t16d  p16's place, margin 5  global route 0 [23]_   0         n/a       +10   0        n/a   n/a       n/a      n/a
p17   db016b6, ECO beam_edge final [24]_  +15       0         n/a       +3.8  0        n/a   79,921    84,059   12,816
p18   3482f9d, ECO beam_edge final [25]_  +15       0         n/a       +3.8  0        0     79,921    84,059   12,816
p19   602fd9a, ECO stage     final [26]_  +21       0         n/a       +3.6  0        0     79,514    84,042   12,814
p19   602fd9a, ECO beam_edge final [26]_  +15       0         n/a       +3.8  0        0     79,921    84,059   12,816
p20   df9fa9c, ECO stage     final [27]_  +21       0         n/a       +3.6  0        0     79,514    84,042   12,814
p20   df9fa9c, ECO beam_edge final [27]_  +15       0         n/a       +3.8  0        0     79,921    84,059   12,816
t21a  b6bd6e7, BUFx24        clock tree   0 [28]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
t21b  b6bd6e7, sized tree    clock tree   0 [28]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
t21c  t21b, lead 28 ps       clock tree   0 [28]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
t21d  t21b, lead 30 ps       clock tree   0 [28]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
t21e  t21b, leaf, 40 ps edge clock tree   0 [28]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
t21f  t21b, leaf, BUFx4f     clock tree   0 [28]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
t21g  940255a, leaf, copies  clock tree   0 [28]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
p21   940255a, make signoff  clock tree   0 [29]_   0         n/a       +10   n/a      n/a   79,872    n/a      n/a
p21   940255a, make signoff  global route 0 [29]_   0         n/a       +10   0        n/a   79,872    n/a      n/a
p21   940255a, ECO stage     final [29]_  +21       0         n/a       +1.6  0        0     79,872    82,174   12,089
p21b  dd9684a, ECO stage     final [30]_  +21       0         n/a       +8.4  0        0     79,872    82,197   12,092
t22a  p21, copies at driver  clock tree   0 [31]_   0         n/a       n/a   n/a      n/a   n/a       n/a      n/a
t22b  p21, feed buffers      final [31]_  n/a       n/a       n/a       n/a   0        n/a   n/a       n/a      n/a
t22c  t22a, copies sized     clock tree   0 [31]_   0         n/a       n/a   n/a      n/a   n/a       n/a      n/a
p22   e8ba55f, make signoff  final [32]_  +21       0         n/a       +8.4  0        0     79,872    82,197   12,092
t27   9d5ff55, queue of 8    floorplan    n/a [33]_ n/a       n/a       n/a   n/a      n/a   82,910    n/a      n/a
p23   7a36d4f, make signoff  global route n/a [34]_ n/a       n/a       n/a   n/a      n/a   n/a       n/a      n/a
p23   9b87255, make signoff  global route 0 [34]_   0         n/a       +10   0        n/a   n/a       n/a      n/a
p24   0818af0, make signoff  clock tree   0 [35]_   0         n/a       +10   n/a      n/a   n/a       n/a      n/a
p24   0818af0, make signoff  global route 0 [36]_   0         n/a       +10   0        n/a   n/a       n/a      n/a
p24   1ed79d5, make signoff  final [37]_  +28       0         n/a       +8.1  0        0     82,423    89,202   12,843
e24   eeff23e ECO on p24     final [38]_  +22       0         n/a       n/a   0        n/a   n/a       n/a      n/a
p25   07a3c5d, make signoff  clock tree   0 [39]_   0         n/a       +10   n/a      n/a   82,189    n/a      n/a
p25   07a3c5d, make signoff  global route 0 [40]_   0         n/a       +10   0        n/a   82,189    n/a      n/a
p25   6a4f448, ECO stage     final [41]_  +16       0         n/a       +8.5  0        0     82,189    86,570   12,607
p25   9e2ace8, make signoff  final [42]_  +16       0         n/a       +8.5  0        0     82,189    86,597   12,610
e25   8bb1df4 ECO on p25     final [43]_  +16       0         n/a       +8.5  0        0     82,189    86,563   12,606
p26   8bb1df4, make signoff  clock tree   0 [44]_   0         n/a       +10   n/a      n/a   82,189    n/a      n/a
p26   8bb1df4, make signoff  global route 0 [45]_   0         n/a       +10   0        n/a   82,189    n/a      n/a
p26   31760be, ECO stage     final [46]_  +16       0         n/a       +8.5  0        0     82,189    86,565   12,607
p26   3f32488, ECO stage     final [47]_  +16       0         n/a       +8.5  0        0     82,189    86,564   12,607
p27   fbd6063, make signoff  clock tree   0 [48]_   0         n/a       +10   n/a      n/a   82,189    n/a      n/a
p27   fbd6063, make signoff  global route 0 [48]_   0         n/a       +10   0        n/a   82,189    n/a      n/a
p27   fbd6063, make signoff  final [49]_  +13       0         n/a       +9.0  0        0     82,189    n/a      n/a
===== ====================== ============ ========= ========= ========= ===== ======== ===== ========= ======== ========

p4 was read with a path report only (build/flowdev/ends.tcl in the run's folder), so its sched_clk figure and
instance count were not taken, and its area is the placer's design area less the macros.

.. [2] Before hold repair, -89 ps at the macros' inputs over 4,182 endpoints, repaired with 7,908 buffers.

.. [3] With global-route parasitics, before the repair that follows global routing. That repair had not finished
   when this table was written.

.. [4] After the repair that follows the tree. Before it, -66 ps over 115 endpoints. Hold is the fast corner's
   worst slack after repair with placement parasitics, in ps.

.. [5] After the repair that follows global routing. Before it, -62 ps over 173 endpoints with global-route
   parasitics.

.. [6] After repair. Before it, -118 ps over 222 endpoints with global-route parasitics.

.. [7] After repair. Before it, -75 ps over 216 endpoints with global-route parasitics.

.. [8] Sign-off's own figures on the routed final database before the ECO stage, at SS except hold, which is the
   worst of every mode and corner (-131 ps in shift at SS; -26 ps in func at FF). DRC counts violations beyond the
   stock markers. Placed insts is sign-off's placed cells.

.. [9] After repair (+0.17 ps). Before it, -132 ps over 99 endpoints in the engine loop; hold -130 ps over 2,578
   endpoints, the read pointer synchroniser first, repaired with 2,555 delay cells and buffers.

.. [10] After repair (+0.007 ps). Before it, -57 ps over 198 endpoints with global-route parasitics; hold -59 ps over
   765 endpoints, FIFO SI pins first, repaired to +10 ps with 663 cells, where p11 stopped at -20 ps.

.. [11] Sign-off's own figures on the routed final database before the ECO stage, as for p11. The hold miss is one
   path from scan_in[3], in both modes and every corner (-21 ps at SS).

.. [12] After repair (+0.27 ps). Before it, -129 ps over 86 endpoints; hold -141 ps over 2,514 endpoints, repaired
   with 2,386 cells. Leaves of 14 um.

.. [13] After repair (+0.037 ps). Before it, -64 ps over 195 endpoints with global-route parasitics; hold -26 ps over
   698 endpoints, repaired to +10 ps with 634 cells.

.. [14] Sign-off's own figures on the ECO stage's database, which the release reads. The hold miss is one path from
   scan_in[4], in both modes and every corner (-4.95 ps at SS).

.. [15] ECO stage of 5fce506 on p13's routed base database (4 threads), read by ``signoff run --only slack`` alone.
   Hold is the worst of every mode and corner (+4.0 ps in func at FF).

.. [16] After repair (+0.27 ps). Before it, -129 ps over 86 endpoints; hold -141 ps over 2,517 endpoints with the
   15 ps margin at the data inputs, repaired with 2,413 cells.

.. [17] After repair (+0.037 ps). Before it, -64 ps over 195 endpoints with global-route parasitics; hold -26 ps over
   699 endpoints, repaired to +10 ps with 635 cells.

.. [18] Sign-off's own figures on the ECO stage's database. Hold is the worst of every mode and corner.

.. [19] A rebuild of the release commit from an empty build at 11 threads. Its databases equal p14's bit for bit
   through the tree stage. Its global-route database differs, with the same repairs in the log. It did not finish.

.. [20] The release run of 2c8a33a from an empty build at 11 threads. Every figure of the tree and global-route stages
   equals p14's (footnotes 16 and 17).

.. [21] Sign-off's own figures on the ECO stage's database, all equal to p14's. SIGNOFF PASS, with the committed
   views rebuilt byte for byte.

.. [22] The tree stage of 6862587 on p16's placed database (2 threads), with clock gates clustered 16 at a time
   within 50 um. After repair (+0.04 ps), with 2,554 hold cells against p16's 2,413 (runs/p16_hold_cells.rst).

.. [23] The tree stage on p16's placed database with a hold margin of 5 ps (2 threads, setup +0.27 ps, 1,481 hold
   cells), then global routing with the flow's 10 ps (4 threads, setup +0.020 ps, 1,406 hold cells): 2,887 in all
   against p16's 3,048.

.. [24] ECO beam_edge on the ECO stage's database of the base rebuilt at db016b6 (8 threads), read by signoff run
   without the GDS checks. The router kept 514 markers over 64 passes, 499 of them the clock trunks' double spacing,
   and sign-off's checker found none (runs/p17_beam_edge.rst). Cells (synth) are the patched RTL's.

.. [25] p17 with the fill taken out before routing (12 threads), to its GDS: the same router passes and markers, and
   signoff run of the level passes every check but the record, whose row a --record run then wrote (SIGNOFF PASS).

.. [26] The release run of 602fd9a from an empty build at 11 threads, both levels: SIGNOFF PASS at each, with the record
   compared, and every figure and database equal to p16's and p18's. Release 1.3.

.. [27] The release run of df9fa9c (mended shift models) from an empty build at 11 threads, both levels: SIGNOFF PASS
   at each, every sign-off figure equal to p19's, the global-route database different in content as in p15. Release
   1.3.1.

.. [28] The tree stage alone from one placement of b6bd6e7, each with its own copy of flow/clock.tcl, repaired as the
   flow repairs. Hold cells 1,175 to 1,453 and clock network power 4.5 to 8.4 mW by estimate
   (runs/t21_clock_trees.rst).

.. [29] Release 2.0's first full run, from an empty build at 11 threads: 1,175 hold cells at the tree and 136 at
   global routing, detailed route 33,106 to 0, the ECO stage's route 2,286 to 0. Sign-off: 33.16 mW on the workload,
   hold +1.55 ps at FF against the goal of 6 ps (runs/p21_power.rst).

.. [30] p21's routed database through commit dd9684a's ECO stage again, at 11 threads, and signoff run --record: 28
   checks pass, the goals among them (33.17 mW, hold +8.44 ps at FF), rebuilt failed on the then committed models
   (runs/p21_power.rst).

.. [31] The tree stage of flow/clock.tcl, one change each to the copied trunk drivers of the macro gates, on p21's
   placed database at 4 threads; t22b also through routing and the flow's extraction, with the least macro lead
   +7.1 ps at FF and 216 hold cells at the macro inputs, so none was taken (runs/p22_release.rst).

.. [32] The release run of e8ba55f from an empty build at 11 threads: SIGNOFF PASS with the record compared, every
   figure and view equal to p21b's, and signoff run --release passes. Release 2.0.

.. [33] Release 2.1's repaired RTL with a queue of eight deferred writes: utilisation 57.2% at the floorplan, outside
   the floorplan check's band of 56% +- 1, so the queue was cut to six entries. The trial routed with 0 violations and
   was stopped in its ECO stage (runs/p23_repairs.rst).

.. [34] make signoff of 7a36d4f from an empty build at 11 threads (56.9% at the floorplan) stopped at global routing
   with GRT-0116 after the slew repair's 288 buffers. Commit 9b87255 widens M2 and M3 for the router, and the run
   went on from its clock-tree database at that commit. It routed without violations and reached its ECO stage, and
   the session that ran it ended before that stage did. Its build was not kept.

.. [35] After repair (+0.015 ps). Before it, -143 ps over 335 endpoints; hold -125 ps over 1,254 endpoints, repaired
   with 425 cells.

.. [36] After repair (+0.006 ps). Before it, -71 ps over 308 endpoints with global-route parasitics; hold -77 ps over
   854 endpoints, repaired to +10 ps with 542 cells.

.. [37] Sign-off's own figures on the ECO stage's database after the second start at commit 1ed79d5. Hold is the
   worst of every mode and corner (FF). SIGNOFF FAIL on rtl, clocks (port skew 69.1 ps at SS) and rebuilt.

.. [38] The ECO stage of commit eeff23e run again on p24's routed database as FLOW_VARIANT eco2, its setup in its
   own session. Sign-off's clocks check alone on its result: port skew at SS failed on the early reset's register
   (67.2 ps before the mean), the late ones having moved.

.. [39] After repair (+0.096 ps). Before it, -95.4 ps over 271 endpoints; hold -121.3 ps over 1,245 endpoints,
   repaired with 809 cells.

.. [40] After repair (+0.078 ps). Before it, -66.6 ps over 298 endpoints with global-route parasitics; hold -30.2 ps
   over 308 endpoints, repaired to +10 ps with 232 cells.

.. [41] Sign-off's own figures on the ECO stage's database at commit 6a4f448. SIGNOFF FAIL on clocks (clock-pin
   slew 120.7 ps at TT at the two pins moved by two levels) and rebuilt; rtl and port skew pass.

.. [42] Sign-off's own figures on the ECO stage's database at commit 9e2ace8, the build that make signoff rebuilds at
   that commit. SIGNOFF FAIL on clocks (port skew 82.3 ps at SS at the two buffered pins) and rebuilt.

.. [43] Sign-off's own figures on the ECO stage of commit 8bb1df4, run on p25's routed database in p25's checkout.
   SIGNOFF FAIL on clocks (clock-pin slew 61.0 ps at TT at u_report.g_entry[34].word[45]) and rebuilt; port skew
   39.9 ps at SS.

.. [44] After repair, as in p25 [39]_: the tree stage's database has p25's checksum.

.. [45] After repair. Before it, -66.6 ps over 298 endpoints; hold -30.2 ps, repaired with 232 cells, as in p25.

.. [46] Sign-off's own figures on the ECO stage's database at commit 31760be. SIGNOFF FAIL on rebuilt alone; clocks
   pass (port skew 39.9 ps at SS, clock-pin slew 57.7 ps at TT), and make clock-tree-report's clock-pin slew at SS
   fails (62.1 ps over 60 ps).

.. [47] Sign-off's own figures on the ECO stage's database at commit 3f32488, the final database of p26, whose views
   were then committed (218b043). SIGNOFF FAIL on rebuilt alone, which compared p25's models; clocks pass (port
   skew 39.9 ps at SS, clock-pin slew 43.3 ps at TT), and every own script passes. ``signoff run --release`` on
   218b043 in the same build: SIGNOFF PASS.

.. [48] After repair, the same figures and cell counts as p25 and p26 (809 hold cells at the tree stage, 232 at
   global routing), with 0 overflow on every layer.

.. [49] The ECO stage's own session figures. Sign-off: SIGNOFF PASS, 29 passed, every own script passes.

From p7 on, Placed insts counts every instance but taps, fill and macros, as scripts/check_slvt.tcl does.

Records: p2_products.rst covers p1 to p4, p5_clock_tree.rst covers p5 and p6, p7_hold.rst covers p7 to p9, p10_full_pass.rst covers p10, p11_routed.rst covers p11 and its sign-off, p12_closure.rst the trials on p11's databases and p12, p13_release.rst the trials on p12's databases, p13 and release 1.0, p14_port_hold.rst the trial on p13's database, p14, release 1.1 and p15, p16_release.rst p16 and release 1.2, p16_hold_cells.rst the hold cells' cause and the trials t16a and t16d, p17_beam_edge.rst the runs of ECO beam_edge, p19_release.rst p19 and release 1.3, p20_views.rst p20 and release 1.3.1, t21_clock_trees.rst the tree trials of release 2.0, p21_power.rst p21 and p21b, p22_release.rst t22a to t22c, p22 and release 2.0, p23_repairs.rst t27 and p23, p24_release.rst p24 and release 2.1, p25_release.rst e24 and p25, p26_release.rst e25 and p26, p27_release.rst p27.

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

Run p16 and release 1.2
=======================

Release 1.1 (commit 6b859ca) got its SIGNOFF PASS from a checkout whose build was made at 5fce506, and the rebuild
of 6b859ca from an empty build (p15) did not finish. Run p16 is that rebuild: ``make signoff FLOW_CORES=11
SIGNOFF_ARGS=--record`` in a clean checkout of commit 2c8a33a with build/ empty. 2c8a33a changes only documents and
run records against 6b859ca, so every file that the flow and sign-off read is the same.

The flow
--------

Synthesis, floorplan and placement took 17 min, the tree stage 5 min, global routing 29 min, detailed routing 1 h
49 min, fill and the final report 8 min, and the ECO stage 1 h 26 min to its GDS, at 11 threads with other jobs of 2
to 4 threads beside it. Every figure that the stage logs print equals p14's:

================================ ===================================================================
Stage                            p16, the same as p14
================================ ===================================================================
tree                             setup -129.5 ps over 86 endpoints to +0.27 ps; 2,413 hold cells
global route                     no overflow; setup to +0.037 ps; 635 hold cells over 699 endpoints
detailed route, violations       32,502, 6,024, 4,922, 459, 44, 6, 3, 2, 2, 0
ECO stage before its changes     setup +13.73 ps, hold +2.33 ps (its own session, both corners)
ECO stage changes                4 clock buffers for 31 pins, 27 output buffers moved, 10 cells, 74 nets
ECO route, violations            2,493, 943, 909, 61, 15, 15, 0
ECO stage after                  setup +14.14 ps, hold +4.04 ps
================================ ===================================================================

Sign-off
--------

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1288 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pyxis_bt: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check held the fresh abstract and six timing models to the committed views and passed, so a clean
rebuild gives the hand-off views of release 1.1 again. runs/signoff.csv came out byte for byte as committed, and
every figure of sign-off's report equals p14's: setup +21.2 ps at SS, +361.8 at TT and +443.5 at FF in func, hold
+20.7, +11.8 and +3.6 ps in both modes, clock-pin slew 41.7 ps at TT, skew 131.3 ps, port register skew 26.0 ps, drop
0.80% (5.60 mV) at 63.6 mW, 84,042 placed cells, 540,142 um of wire and 870,337 vias, 0 DRC beyond 65,352 stock
markers.

Own checks
----------

``make -k signoff-own`` in the same run read the ECO stage's database:

============================== ======================================================================
Check                          Result
============================== ======================================================================
four-state                     FOUR-STATE PASS, and its self-test (739 unknown outputs without the
                               skid count's reset)
removal-only platform          PASS, and every tampered platform failed
GDS layers                     no shape on M8, M9, V7, V8 or V9; the self-test fails on M8 and V8
SLVT share                     923 of 84,042 instances (1.10%); the self-test fails at 100%
chain flush                    all eight chains (1,689, 1,689 and six of 1,688 flops) PASS; self-test
floorplan                      FLOORPLAN PASS (outline, utilisation, keep-outs, pins, macros, chains)
hand-off pins                  156 signal pins on their own edges and equal to the ports, no pin above M7
hand-off timing                func 1.23, 0.89, 0.73 ps and shift 0.85, 0.62, 0.54 ps worst (SS, TT, FF)
hand-off self-test             fails on a pin on the wrong edge and on an arc 10 ps off
============================== ======================================================================

make views wrote every view, and the committed abstract and six timing models equal the fresh ones byte for byte.

Port hold margin
----------------

constraints/flow.sdc keeps every data input at 15 ps of hold slack in the flow, because sign-off times each corner
in a session of its own from its own extraction and picks the port budgets' reference register from it. The margin
rested on one difference of 7 ps (runs/p14_port_hold.rst). p16's ECO database was timed again at the 76 data inputs
with the constraints of mode func, which have no minimum delay (2 threads each):

* as the ECO stage does, both corners in one session with the flow's own extraction (6_final.spef);
* as sign-off does, one corner a session with sign-off's extraction of that corner (parasitics/SS.spef, FF.spef).

=================== =============================== ===================================== =====================
Corner              Flow's session, worst (ps)      Sign-off's way, worst (ps)            Flow better by (ps)
=================== =============================== ===================================== =====================
FF                  +32.35 (scan_in[6])             +30.03 (scan_in[6])                   2.1 to 3.4
SS                  +54.02                          +45.48 (scan_in[6])                   4.0 to 10.0 (scan_in[4])
=================== =============================== ===================================== =====================

The core_clk reference register differed in all three sessions (u_engine.u_sequencer.candidate_final with both
corners, u_engine.u_loop.held_s6[99] at SS, u_combiner.slope_high_c17[16] at FF). The largest difference is now
10.0 ps, at SS, so the 15 ps margin covers both measurements with 5 ps to spare. These sessions repeat sign-off's
method and read its parasitics. They are not sign-off's own report, which gives only the worst path of each corner.

Release 1.2
-----------

Release 1.2 is commit 2c8a33a, which ``make signoff`` signed off from a clean checkout with build/ empty (run p16).
``signoff run signoff/pyxis_bt.toml --release --out build/signoff_release`` then ran on the same build and database::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared the 14 figures of runs/signoff.csv and the two goals with the run and passed.

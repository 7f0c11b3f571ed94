Run p19 and release 1.3
=======================

Run p19 is ``make signoff FLOW_CORES=11`` in a clean checkout of commit 602fd9a with build/ empty, without
``--record``, so that the record check compares both levels with runs/signoff.csv. It builds release 1.2's flow and
ECO stage, then ECO beam_edge on the ECO stage's database, and runs ``signoff run`` and the own checks at both levels.
For the first 20 minutes two single-thread OpenSTA sessions ran beside it. Nothing else did.

Time
----

=========================================== ============== ===============================================
Step                                        Wall clock     Threads
=========================================== ============== ===============================================
synthesis, floorplan and placement          10 min         11, patched synthesis of the ECO level beside it
clock tree                                  2 min          11
global route                                14 min         11
detailed route                              45 min         11
fill and final report                       4 min          11
ECO stage to its GDS                        36 min         11
base sign-off, beside ECO beam_edge         24 min, 38 min 3 for the views and signoff's own; 12 for the ECO
base own checks, beside the ECO's sign-off  13 min, 19 min 3 for the views and signoff's own
ECO level's own checks                      18 min         3 for the views
whole run                                   2 h 59 min 44 s
=========================================== ============== ===============================================

p16, the base alone, took 4 h 50 min with other jobs of 2 to 4 threads beside it. This run had the machine nearly to
itself.

The flow
--------

Every figure that the stage logs print equals p16's: 2,413 hold cells at the tree and 635 at global routing, the
detailed route's violations 32,502, 6,024, 4,922, 459, 44, 6, 3, 2, 2 and 0, and the ECO stage's route 2,493, 943,
909, 61, 15, 15 and 0. The ECO stage's final database has the same checksum as the one that runs p17 and p18 started
from (b2eb1e72), and ECO beam_edge's final database the same as p18's (27f37017).

ECO beam_edge repeated p18 step for step: 17 cells at the same sites, the DRT-1231 stop on
u_report.g_entry[56].word[36]'s SE pin (net13171) and its scripted retry, the same router markers (597 and 514
before the stop, then 1,154, 1,031, 1,027, 524 and 514 in each of the last 61 passes), and 6 fill cells removed and
13 added.

Sign-off
--------

Both levels pass. The record check compared every figure with runs/signoff.csv::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       5 of 5 items passed, 356 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt_beam_edge: 31 passed; not applicable: antenna, levels, faults

The frozen check found 0 changes in pins, pin order, outline, placement and the clock tree. The goals: 17 cells
added (at most 300), 594 nets rerouted (at most 1,000), 0 removed, moved or resized. The routing check found 0
violations, 0 shorts and 0 opens in 84,135 signal nets, and the DRC deck nothing beyond 65,355 stock markers.

Setup and hold slack (ps), sign-off's own figures, release 1.2 against the ECO level:

====== ====== ================ ================ ================ ================
Mode   Corner Setup, rel. 1.2  Setup, ECO       Hold, rel. 1.2   Hold, ECO
====== ====== ================ ================ ================ ================
func   SS     +21.2            +15.2            +20.7            +20.8
func   TT     +361.8           +361.8           +11.8            +11.9
func   FF     +443.5           +443.4           +3.6             +3.8
shift  SS     +4,436.4         +4,436.5         +20.7            +20.8
shift  TT     +4,569.3         +4,569.4         +11.8            +11.9
shift  FF     +4,644.2         +4,644.3         +3.6             +3.8
====== ====== ================ ================ ================ ================

The base level's figures equal p16's, and the ECO level's equal p18's.

Own checks
----------

Every own check passed at both levels, each with its self-test: the four-state check, the removal-only platform
check, the GDS layer check, the SLVT share (923 of 84,042 instances in the base, 923 of 84,059 at the ECO level,
1.10%), the chain flush through all eight chains, the floorplan check and the hand-off check (every arc within
1.23 ps). At the ECO level the changed-register check (only the eight beam_s13 bits) and the patch proof passed too.
The summary of ``make signoff`` also prints the FAIL lines of the self-tests' bad inputs, which must fail.

The fresh abstract and the six timing models of each level equal the committed ones byte for byte.

Release 1.3
-----------

``signoff run signoff/pyxis_bt.toml --release --out build/signoff_release`` and ``signoff run
signoff/pyxis_bt_beam_edge.toml --release --out build/signoff_release_beam_edge`` then ran on the same build::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 356 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt_beam_edge: 31 passed; not applicable: antenna, levels, faults

Shift models after the release
------------------------------

The shift-mode timing models of this release lack the arcs of registers behind clock gates, which OpenSTA leaves
unclocked while scan_en holds the gates' SE high. The hand-off check compared both sides without them and passed.
The views' sessions now hold every gate's SE low, and the check fails on any unconstrained endpoint
(doc/integration.rst, Hand-off check). ``make lib check-handoff check-handoff-selftest`` with that change ran on
copies of p19's views of both levels (VIEWS_DIR outside build/, one thread a session):

* The func models came out byte for byte as committed, at both levels.
* The shift models gained 88 arcs each, and the clocks' latest tree arrival now matches the func models'.
* The hand-off check passed in all twelve sessions: 458 values in func and 454 in shift, worst 1.23 ps at SS, 0.89
  at TT and 0.73 at FF (scan_out[1] clock-to-output). Its self-test failed the old shift constraints with 21,619
  unconstrained endpoints and 177 faults.
* ``signoff run --only lock,rebuilt`` passed at both levels with those views as the fresh build and the mended models
  committed. With release 1.3's build/views instead, the rebuilt check failed on the three shift models (82 entries
  differ in each).

Run p20 then ran ``make signoff`` with the mended views from a clean checkout, as release 1.3.1 (runs/p20_views.rst).

What went unchecked
-------------------

No flat timing of a top level with the block was run, so the block's FF hold slack (+3.6 and +3.8 ps) was not
held against the 4 to 6 ps that such timing is reported to lose (doc/integration.rst).

Run p21, release 2.0's first full run
=====================================

Run p21 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit 940255a with build/
empty. It builds the block with release 2.0's RTL (macro clock gates, u_ingest's gates, the engine loop under one
gate, frozen at b6bd6e7) and flow (the sized clock tree and the macro gates' placement on it, the ECO stage's hold
margin of 9 ps), runs ``signoff run signoff/pyxis_bt.toml`` and the own checks. A CI run of 4 threads ran beside it
for its first 19 minutes, and single-thread report sessions for the last hour. It took 2 h 52 min.

Power
-----

Sign-off's power check, typical corner, the workload's activity simulated on each release's netlist::

    power_mw 33.163, clock_power_mw 4.436, macro_power_mw 13.576, combinational 8.361, sequential 6.789,
    leakage 1.879

================== =============== =============== ================================================================
Group (mW)         Release 1.3.1   Run p21         Expected before the runs
================== =============== =============== ================================================================
memories           38.06           13.58           13.6, from the clock pin energy at each macro's request rate
clock network      10.23           4.44            at most 8.2 (the target); 4.5 at the tree stage by estimate
combinational      8.46            8.36
sequential         6.85            6.79
leakage            1.90            1.88
total              63.60           33.16           at most 46.0 (the target)
================== =============== =============== ================================================================

The clock network has 1,894 tree cells where release 1.3.1 had 2,118: 550 BUFx4f, 654 BUFx6f, 114 BUFx8, 429 BUFx12f,
41 BUFx16f and 106 BUFx24, against 2,071 BUFx24. Static drop rose from 0.78% to 0.72% on VDD and from 0.80% to
0.85% on VSS, both worst at a copied trunk driver at the north edge.

Timing
------

================== ============== ============== ============== ===============================================
Figure             SS             TT             FF             Note
================== ============== ============== ============== ===============================================
setup, func        +21.2 ps       +340.2 ps      +473.4 ps      release 1.3.1: +15.2, +361.8, +443.4
setup, shift       +4,491.6 ps    +4,611.7 ps    +4,681.8 ps
hold, both modes   +21.5 ps       +8.9 ps        +1.55 ps       release 1.3.1: +20.8, +11.9, +3.8; goal +6 ps
================== ============== ============== ============== ===============================================

The worst hold path at FF is a scan hop inside a report FIFO entry, word[50] to word[52]'s SI, and the next is another
such hop at +3.0 ps. The capture register hangs behind eco_clock_1, a BUFx12f that the ECO stage put in for slow
register clock pins. The ECO stage had repaired hold to 9 ps before its route, but its new nets had no extracted
parasitics then, and its own extraction after the route read 1.28 ps. Clock-pin slew at TT is 39.9 ps (sign-off,
registers), the port registers lie within 34.9 ps of the mean arrival at SS (core_clk, limit 62.5), and the
register skew is 159 ps.

Clock tree and macro lead
-------------------------

make clock-tree-report on the final database with its extraction gives the worst clock pin at SS as 104.2 ps, the
clock pin of meas buffer 7's output gate, which shares a net with the write pointer's gate (66.7 ps) across the core.
Sign-off's clock check counts register pins only and passes. The ECO stage's buffers for slow clock pins looked at
register pins only, and the tree stage's estimate had read under 40 ps there.

make macro-clock-offset on the final database with sign-off's FF extraction:

=========================== =========================== ===========================
Macro lead at FF (ps)       Release 1.3.1 (p20)         Run p21
=========================== =========================== ===========================
input registers, least      15.6                        -5.1
input registers, mean       31.9                        24.6
read register, least        13.2                        -10.4
=========================== =========================== ===========================

At the tree stage the least lead was 15.2 ps and the mean 34.7 ps. Measurement buffers 4, 5 and 6 lost about 35 ps
between the tree and sign-off: their gates share a copy of a trunk driver placed at the north edge, whose input wire
back to the trunk is long, and the routed wire is slower than the estimate. Their leads are -3.8, +1.1 and -5.1 ps.

Hold cells by endpoint class, make hold-cells on the final database:

==================== =============== ===============
Class                Release 1.3.1   Run p21
==================== =============== ===============
register D           2,437           781
register SI          611             545
memory input         1               89
clock gate enable    0               4
other                2               1
all                  3,051           1,420
==================== =============== ===============

Other figures
-------------

Synthesised cells 79,872 (limit 100,000), placed cells 82,174, cell area 12,089 um2, utilisation 60.4% in the final
database, SLVT 0.79% (649 instances). Detailed routing went 33,106, 5,974 and on to 0 in its own passes, the ECO
stage's route 2,286, 865, 808, 9 and 0. Sign-off's routing check found 0 violations, 0 shorts and 0 opens, and the
DRC deck nothing beyond 66,724 stock markers. Mutants 29 of 30 and 19 of 20, lines and branches 100%, gate-level runs
pass, equivalence passes.

Verdict
-------

::

    FAIL  rebuilt      1 of 7 items passed
    FAIL  goals        3 of 4 items passed
    SIGNOFF FAIL pyxis_bt (not signed off): 27 passed; failed: rebuilt, goals; not applicable: frozen, antenna,
    levels, faults, record

rebuilt fails on the six timing models, which are still release 1.3.1's in views/. The abstract equals release
1.3.1's byte for byte. goals fails on hold_slack_ns (0.001551 against at least 0.006). Every own check of the run
passed: scan flush, four-state, SLVT share, floorplan, removal-only platform, GDS layers, hand-off check (worst arc
1.47 ps), clock power (4.436 mW against 8.2) and the macro clock check (all 14 macros behind their own gate), each
with its self-test. The clock-pin slew check at SS (60 ps) was not part of commit 940255a and was run afterwards:
it fails at 104.2 ps.

Fixes that followed
-------------------

The ECO stage now repairs hold again after its route, from its own extraction, with a delay cell in front of each
endpoint still under 9 ps and an incremental route of those nets alone, and its buffers for slow clock pins take
every clock pin, gates and macros included, grouped within 15 um as the tree stage groups them. The macro lead of
measurement buffers 4 to 6 is not mended: the trunk copies were placed beside the gates, where the trunk's own wire
grew, and that placement is the next change of flow/clock.tcl. Not run: the hand-off views of this run were not
committed, since the ECO stage changes.

The ECO stage again (p21b)
--------------------------

Commit dd9684a's ECO stage ran again in the same checkout on p21's routed database, at 11 threads, followed by
``signoff run --record`` and the own checks. The buffers for slow clock pins now took 13 pins in 6 groups, the two
gate pins among them, the stage added 124 cells and routed 321 nets again, and its route went 2,301, 886, 817 and on
to 0. Its extraction then read 20 endpoints under 9 ps of hold, and the second round put an HB4xp67 in front of each
and routed those nets again (388, 25, 25, 1, 1 and 0 in its passes), after which the session read hold at 9.01 ps.

================== ============== ==============
Figure             p21            p21b
================== ============== ==============
hold at FF         +1.55 ps       +8.44 ps
hold at TT         +8.9 ps        +14.3 ps
hold at SS         +21.5 ps       +23.6 ps
setup at SS        +21.2 ps       +21.2 ps
clock pin at SS    104.2 ps       48.1 ps
power              33.16 mW       33.17 mW
hold cells         1,420          1,441
================== ============== ==============

Sign-off passed 28 checks, the goals among them (power 33.17 mW, hold +8.44 ps at FF), and failed rebuilt alone.
The hand-off views of this sign-off were still p21's own, because the views' source record held the database's
path and not its content, so the ECO stage's second database left them standing. Commit a182091 puts the database's
checksum into the record, and the views were then written again from p21b's database into a folder of their own.
The macro lead is unchanged (-5.1 ps least, 24.6 ps mean), since the ECO stage does not touch the macro gates.
On those views the hand-off check passed: 156 signal pins on their own edges and equal to the ports, and every arc of
the six models within 2 ps of the block's own timing (458 values a func corner and 454 a shift corner, worst 1.47 ps
at SS). Not run: the own checks' self-tests on p21b's views, and a clean ``make signoff`` of a commit with these
views, which is the release run.

Releases
========

Release 2.1
-----------

Release 2.1 repairs four faults of release 2.0's function.

* The ingest read the sweep beat count in every packet mode, so a configuration packet after a 1,023-beat sweep kept
  only its first data beat.
* The engine's gain at an acquisition was 2^-9 short, which put the angle up to a quarter of a beam off the
  measurement.
* A measurement write that met the engine's run of reads on its macro stopped the ingest until the run ended.
* An acquisition at age 255 kept the rate and covariance that the track's coast had left, took a false rate from its
  ungated innovation and lost the user again in the next sweep, so a user that had moved beyond the gate was never
  tracked again.

The RTL is frozen at commit 0818af0, and release 2.0's outline, pins, bumps and constraints are kept. The locked
limits now charge each memory at least its full-activity draw for the static drop, and the power goal is power_mw
less the 30.128 mW that this adds. Synthesis keeps the RTL's state encodings, and the ECO stage brings the core_clk
port registers toward their mean (specification, Clock trees).

The layout handed over is that of run p26 (runs/p26_release.rst): its flow ran at commit 8bb1df4 and its ECO stage at
3f32488, and views/ and runs/signoff.csv hold its timing models and record from commit 218b043. Sign-off of its final
database within that run failed rebuilt alone, because views/ then held run p25's models. ``signoff run
signoff/pyxis_bt.toml --release`` on 218b043 in the same build passed::

    SIGNOFF PASS pyxis_bt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of fbd6063 with build/ empty (run p27,
runs/p27_release.rst) ends SIGNOFF PASS (29 passed) with every own script passing, and rebuilt found the committed
views equal. ``signoff run --release`` was not run on that build.

============================== ============== ====================
Figure                         Release 2.0    Release 2.1 (p26)
============================== ============== ====================
power on the workload          33.2 mW        33.7 mW
sign-off's power_mw            33.2 mW        63.8 mW
clock network                  4.4 mW         4.3 mW
memories on the workload       13.6 mW        13.6 mW
setup at SS, func              +21.2 ps       +16.2 ps
hold at FF, both modes         +8.44 ps       +8.48 ps
port register skew, core_clk   34.9 ps        39.9 ps
static drop VDD, VSS           0.72%, 0.85%   0.87%, 0.79%
============================== ============== ====================

Release 2.1's drop was taken at sign-off's power_mw, with each memory charged its full-activity draw, and its VSS
figure was read on run p26's ECO stage at commit 31760be. Release 2.0's was taken at its workload power.

Release 2.0
-----------

Release 2.0 of Pyxis-BT is commit e8ba55f. It is a power recovery at release 1.3's function, speed, pins and
outline: each SRAM wrapper clocks its macro through a gate of its own, the clock tree's buffers are sized for their
loads, u_ingest's counters sit behind gates and the engine loop's stages share one gate (specification, Power). The
RTL is frozen at b6bd6e7. ``make signoff FLOW_CORES=11`` in a clean checkout of e8ba55f with build/ empty (run p22,
runs/p22_release.rst) ends SIGNOFF PASS with the record compared, every own script passes, and
``signoff run --release`` on the same build passes::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

The run rebuilt the committed abstract and six timing models byte for byte, and its figures equal those of run
p21b, from which they were taken. The abstract equals release 1.3.1's byte for byte, so the top level keeps its
floorplan, pins and bumps, and takes again the netlist, GDS, Liberty, SPEF, SDC and drop report (doc/integration.rst).

============================== ============== ==============
Figure                         Release 1.3.1  Release 2.0
============================== ============== ==============
power on the workload          63.6 mW        33.2 mW
clock network                  10.2 mW        4.4 mW
memories                       38.1 mW        13.6 mW
setup at SS, func              +15.2 ps       +21.2 ps
hold at FF, both modes         +3.8 ps        +8.44 ps
hold cells                     3,051          1,441
static drop VDD, VSS           0.78%, 0.80%   0.72%, 0.85%
============================== ============== ==============

The static drop of this table was taken at the power of its first row, with each memory at its draw on the
workload, and not at the full-activity draw of 2.5 mW a 256x64 and 4 mW a 256x128 that the drop budget assumes.
Every figure that rests on the memories' typical-only views, derated by 10%, is an estimate. Known weaknesses of this
release, listed in the README: the macros of measurement buffers 4 to 6 lead their enable registers by -5.1 to
+1.2 ps at FF, where the plan asks for release 1.3.1's 15.6 ps, and three attempts to mend it missed
(runs/p22_release.rst); 69 of the tree cells' 2,054 clock inputs read over 60 ps at SS (worst 162.4 ps), which no
constraint limits and sign-off does not judge (release 1.3.1: 297 of 2,274).

Release 1.3.1
-------------

Release 1.3.1 of Pyxis-BT is commit df9fa9c. It is release 1.3 with the shift-mode timing models mended at both
levels: the views' sessions hold every clock gate's SE low, so that the shift models carry the arcs of the registers
behind the gates and their clocks' full tree latency, and the hand-off check fails on any unconstrained endpoint. The
databases, the func models and the abstract are those of release 1.3. ``make signoff FLOW_CORES=11`` in a clean
checkout of df9fa9c with build/ empty (run p20, runs/p20_views.rst) ends SIGNOFF PASS at both levels with nothing
pending, every own script passes at both, and ``signoff run --release`` on the same build passes at both::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 319 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt_beam_edge: 31 passed; not applicable: antenna, levels, faults

A top level that took the shift models of release 1.3 or earlier should take those of views/ and views/beam_edge/
at df9fa9c again (doc/integration.rst, Hand-off check). The open items of release 1.2 stand.

The ECO level left the make flow at commit 8b4f103, which carries its change in rtl/. Releases 1.3 and 1.3.1 are
therefore rebuilt from their own commits, 602fd9a and df9fa9c.

Release 1.3
-----------

Release 1.3 of Pyxis-BT is commit 602fd9a. It is release 1.2 with ECO beam_edge (specification, ECO beam_edge): the
report word's beam index is held at the codebook's edges, by a 17-cell patch on release 1.2's routed database. The
frozen RTL, flow and ECO stage are those of release 1.2, so its ``make signoff`` builds and signs off release 1.2's
database, and then the ECO level on it.

``make signoff FLOW_CORES=11`` in a clean checkout of 602fd9a with build/ empty (run p19) ends SIGNOFF PASS at both
levels with nothing pending, every own script passes at both, and ``signoff run --release`` on the same build passes
at both::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 356 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt_beam_edge: 31 passed; not applicable: antenna, levels, faults

================================ ===================================================================================
Item                             Where
================================ ===================================================================================
RTL, frozen at commit 07f1217    rtl/; the ECO's change is eco/beam_edge/rtl.patch, applied to a copy under build/
testbench, model and cases       tb/, model/, tests/cases/; the ECO's changes are patches in eco/beam_edge/
ECO script and its checks        eco/beam_edge/ (make eco-beam-edge and the beam-edge targets)
sign-off configurations          signoff/pyxis_bt.toml and signoff/pyxis_bt_beam_edge.toml (signoff/pending is
                                 empty)
abstract                         views/pyxis_bt.lef, the same for both levels
timing models                    views/pyxis_bt.MODE.CORNER.lib (release 1.2) and views/beam_edge/ (release 1.3)
GDS, netlist, SPEF, SDC, drop    make views-beam-edge writes them into build/views_beam_edge/ (never committed)
report
integration notes                doc/integration.rst, section Release 1.3 (ECO beam_edge)
================================ ===================================================================================

The ECO added 17 cells and removed, moved or resized none, rerouted 594 nets and left pins, pin order, outline,
placement and the clock tree unchanged. Setup slack at SS in mode func went from +21.2 to +15.2 ps, hold at FF from
+3.6 to +3.8 ps. runs/p19_release.rst gives every mode and corner, and runs/p17_beam_edge.rst the ECO's own runs.
Every figure that rests on the memories' typical-only views, derated by 10%, is an estimate (doc/integration.rst).

Known faults of this release: its shift-mode timing models lack the arcs of every register behind a clock gate
(scan_in's setup and hold, seven of the eight scan_out and every rpt_tdata and rpt_tlast clock-to-output arc),
because OpenSTA clocks no register behind an ICG cell whose SE is held high, and their clocks' latest tree arrival
leaves those registers out (core_clk's rising maximum at SS 365.3 ps against 420.6 ps). The same holds for releases
1.0 to 1.2. The views and the hand-off check were mended after this release (doc/integration.rst, Hand-off check), which
leaves the func models unchanged. The open items of release 1.2 stand.

Release 1.2
-----------

Release 1.2 of Pyxis-BT is commit 2c8a33a. ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout
of it with build/ empty (run p16) ends SIGNOFF PASS with nothing pending, every script of the project's own passes,
and ``signoff run signoff/pyxis_bt.toml --release`` on the same build passes too::

    PASS  rebuilt      7 of 7 items passed, 1 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pyxis_bt: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in the run that writes the record. The ``--release`` run compares it::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

Its contents are those of release 1.1 below: 2c8a33a changes only documents and run records against 6b859ca. The
rebuild from empty wrote the committed abstract and six timing models byte for byte and runs/signoff.csv unchanged,
and every sign-off figure equals run p14's, which release 1.1 signed off in a build made at 5fce506. This settles
what release 1.1 left open. The own checks passed on the same database: the four-state check, the removal-only
platform check, the GDS layer check, the SLVT share (1.10%), the chain flush through all eight chains, the floorplan
check and the hand-off check (every arc within 1.23 ps), each with its self-test.

The figures are in the README and runs/p16_release.rst. Every figure that rests on the memories' typical-only views,
derated by 10%, is an estimate (doc/integration.rst). Open items are listed in the README: the hold cells (about
3,050) and the register skew were not reduced, the flow has no repair in mode shift itself, a few counters in
u_ingest load through enable logic, and the RTL's own assertions hold from a zero start only.

Release 1.1
-----------

Release 1.1 of Pyxis-BT is commit 6b859ca. ``make signoff`` on it ends SIGNOFF PASS with nothing pending, every
script of the project's own passes, and ``signoff run signoff/pyxis_bt.toml --release`` on the same build passes too::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

================================ ===================================================================================
Item                             Where
================================ ===================================================================================
RTL, frozen at commit 07f1217    rtl/
testbench and vector cases       tb/, tests/cases/, model/
constraints of modes func, shift constraints/
flow, ECO stage and own checks   flow/, scripts/, tests/, Makefile
sign-off configuration           signoff/ (signoff/pending is empty)
abstract and timing models       views/pyxis_bt.lef and views/pyxis_bt.MODE.CORNER.lib (func and shift at ss, tt
                                 and ff), generated by make views from run p14's ECO stage database
GDS, netlist, SPEF, SDC, drop    make views writes them into build/views/ (never committed)
report
integration notes                doc/integration.rst
================================ ===================================================================================

Run p14 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit 5fce506 with build/
empty. The flow and its ECO stage routed clean, and its sign-off failed only because the committed views were still
those of release 1.0 and the six pending hold rows had nothing left under them. Commit 6b859ca adds that run's views,
runs/signoff.csv and an empty signoff/pending. Every file that the flow reads is the same at 5fce506 and 6b859ca.
``make signoff FLOW_CORES=11`` then ran on 6b859ca in the same checkout. The flow and the ECO stage were up to date
(only the base GDS was merged again), and sign-off and the own checks ran in full on the ECO stage's database::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  clocks       16 of 16 items passed, 1336 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks all passed on the same database: the four-state check, the removal-only platform check, the
GDS layer check, the SLVT share (1.10%), the chain flush through all eight chains, the floorplan check and the
hand-off check (every arc within 1.23 ps), each with its self-test.

A ``make signoff`` of 6b859ca itself from an empty build has not been completed. Run p15, started so at 11 threads
in a clean checkout, wrote the same databases as p14 bit for bit from synthesis through the tree stage. Its
global-route database differs from p14's in content, although the stage's log reports the same repairs, cell for
cell, and it had reached detailed routing when this note was written. Whether a clean rebuild gives the committed
views again, which the rebuilt check needs, is therefore not yet known.

The main figures are in the README and runs/p14_port_hold.rst. Every figure that rests on the memories' typical-only
views, derated by 10%, is an estimate (doc/integration.rst).

Release 1.0
-----------

Release 1.0 of Pyxis-BT is commit 20346b9. It is not signed off: sign-off of its database ends SIGNOFF OPEN on one
hold path of 4.95 ps, and every other check and every script of the project's own passes.

Contents
~~~~~~~~

================================ ===================================================================================
Item                             Where
================================ ===================================================================================
RTL, frozen at commit 07f1217    rtl/
testbench and vector cases       tb/, tests/cases/, model/
constraints of modes func, shift constraints/
flow, ECO stage and own checks   flow/, scripts/, tests/, Makefile
sign-off configuration           signoff/ (signoff/pending holds the open hold path)
abstract and timing models       views/pyxis_bt.lef and views/pyxis_bt.MODE.CORNER.lib (func and shift at ss, tt
                                 and ff), generated by make views from run p13's ECO stage database
GDS, netlist, SPEF, SDC, drop    make views writes them into build/views/ (never committed)
report
integration notes                doc/integration.rst
================================ ===================================================================================

How it was built
~~~~~~~~~~~~~~~~

Run p13 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit d1f8a6a with build/
empty. While the base flow was in detailed routing, the checkout was brought to commit e66cad3, which changes only
flow/eco.tcl, so that the ECO stage ran with the marker file's path fixed and the output buffers moved. The flow
routed clean, the ECO stage routed clean, and the first sign-off failed only because the committed views were still
those of run p12 and two pending rows had nothing left under them.

Commit 20346b9 adds the views of the ECO stage's database, runs/signoff.csv and signoff/pending from that run, and
documents. ``make signoff SIGNOFF_ARGS=--record`` then ran again on it in the same checkout. The flow and the ECO
stage were up to date (only the base GDS was merged again), and the command ran sign-off and the project's own checks
on the same database.

Verdict
~~~~~~~

The second ``make signoff`` on commit 20346b9 ended::

    OPEN  slack        30 of 36 items passed
            fail hold/func/SS: -0.004952 ns (at least 0), scan_in[4] to u_engine.g_delay[15].slot[1]$_DFF_P_/SI; 1 of 28327 endpoints miss
    SIGNOFF OPEN pyxis_bt (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

rebuilt, clocks and electrical passed this time. The project's own checks all passed on the same database: the
four-state check, the removal-only platform check, the GDS layer check, the SLVT share (1.10%), the chain flush, the
floorplan check and the hand-off check (every arc within 1.28 ps), each with its self-test. The main figures are in
the README and runs/p13_release.rst.

``signoff run signoff/pyxis_bt.toml --release`` then ran on the same build (build/signoff_release). The release
bars leave nothing open, so the one hold path fails it, and the other 29 checks pass, the record check among them
(16 figures within 2% of runs/signoff.csv)::

    FAIL  slack        30 of 36 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL pyxis_bt (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

Open items
~~~~~~~~~~

Release 1.1 closes the first two.

* Hold: one path, scan_in[4] through its port buffer to u_engine.g_delay[15].slot[1] SI, misses by 4.95 ps at SS,
  2.15 ps at TT and 2.35 ps at FF in both modes. The flow's sessions pick a different reference register for the
  port budgets from sign-off's, whose early clock arrival at SS is 16.7 ps later, so the flow timed the path at
  +13.2 ps (runs/p13_release.rst).
* The abstract's obstructions leave a 0.84 um strip along the north edge of the outline, above the block's shapes.
* The memories have typical views only, derated by 10%. Every figure that rests on them is an estimate
  (doc/integration.rst).

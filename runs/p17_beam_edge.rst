Runs p17 and p18: ECO beam_edge
===============================

ECO beam_edge (specification, ECO beam_edge) puts a 17-cell limit between the frozen beam index cone and the eight
beam_s13 registers of release 1.2's routed database. Both runs start from that database as this build made it again:
``make eco FLOW_CORES=11`` from an empty build at commit db016b6, whose flow inputs are release 1.2's. ``make
signoff-check`` on it ended SIGNOFF PASS (30 checks, none open), the fresh abstract and six timing models equal the
committed views byte for byte, and ``make -k signoff-own`` passed every own check with its self-test.

The patch
---------

eco/beam_edge/patch.py read the start database and the 17-cell patch netlist::

    patch: frozen cone of 139 cells on 48 register outputs
    patch: 17 cells added, 8 register inputs moved, 28 fillers displaced
    patch: 17 new nets, 11 changed

The cells landed between x = 183.8 and 188.1 um and y = 45.1 and 55.4 um, beside the beam_s13 and context_s12
registers. The 28 displaced cells are 16 decaps and 12 fillers. Detailed placement, with every other cell LOCKED,
moved none of the 17 (total displacement 0.0 um). In the stage's own session (both corners, the start's
parasitics) beam_s13 had 156.2 ps of setup slack at SS (bit 7) and 57.0 ps of hold slack at FF before the change.

Routing
-------

The incremental route did not converge in either run. p17, with the fill in place, stopped in its third pass with
DRT-1231 on a pin that the ECO did not touch::

    [ERROR DRT-1231] Pin u_report.g_entry\[56\].word\[36\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped on u_report.g_entry\[56\].word\[36\]$_DFF_P_/SE, net net13171 routed again

Its second attempt went 1,154, 1,031, 1,027, 532 and then 514 violations in each of the remaining 60 passes. Of the
514, 499 are spacing markers between a clock net and a supply rail or another net on M1 and M2, spread over the
whole core (149 of them on the FIFO entries' gated clock roots), and 15 lie in the ECO's region: 9 end-of-line
keep-outs and 2 end-of-line spacings on M2 next to the new cells' outputs, 3 spacings, and one short on M3 between
eco_beam_edge_16_Y and a leaf of loop stage 11's gated clock.

Taking the fill out before routing (the script as committed for p18) changed nothing: a first start gave 597 and 514
violations and the same DRT-1231 stop, and was stopped there. The start database routed again with no change at all
(global routing started and ended incrementally, then detailed routing) showed 327 markers at 60% of its first pass,
so the markers come from the router on this database and not from the patch. Sign-off's routing check, which runs the
router's checker afresh with the technology LEF's rules, passed on p17's database:

::

    PASS  routing      7 of 7 items passed, 658 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The clock markers are therefore the trunk rule's double spacing, which the router holds and the LEF does not.
Sign-off's checker reported none of the 15 markers in the ECO's region either, and its trace of all wires found no
short. The KLayout deck was not run on p17, since its GDS was not written.

Sign-off of p17
---------------

``signoff run signoff/pyxis_bt_beam_edge.toml`` on p17's database, without the GDS checks, the bench, coverage,
mutants and the rebuilt views, passed its 21 checks. Its figures against release 1.2's from the rebuilt base:

==================================== ============== ==============
Figure                               Release 1.2    p17
==================================== ============== ==============
setup slack, func SS, TT, FF (ps)    +21.2, +361.8, +15.2, +361.8,
                                     +443.5         +443.4
setup slack, shift SS, TT, FF (ps)   +4,436.4,      +4,436.5,
                                     +4,569.3,      +4,569.4,
                                     +4,644.2       +4,644.3
hold slack, both modes, SS, TT, FF   +20.7, +11.8,  +20.8, +11.9,
(ps)                                 +3.6           +3.8
placed cells                         84,042         84,059
cell area (um2)                      12,814.2       12,816.0
wire length (um), vias               540,142,       540,228,
                                     870,337        870,715
router violations (sign-off)         0              0
clock skew, port skew (ps)           131.3, 26.0    131.4, 26.1
static drop                          0.80%          0.80%
==================================== ============== ==============

The worst setup path of func at SS is now a beam_s13 input, at +15.2 ps. The frozen check found no change in pins,
pin order, outline, placement and clock tree, and the figures cells_added 17, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 596, most of them nets that the router touched while it worked on the clock markers.
The equivalence check proved the database against the patched RTL's netlist, including the 45 registers that the two
netlists name differently.

Run p18
-------

p18 is the committed script run to its end at 12 threads (``make eco-beam-edge``, 58 minutes with the DRT-1231 stop
and its second attempt, beside sign-off runs). Its routing is p17's: the same counts in every pass, the same stop
and 514 markers at the end. The fill goes back into the same gaps with the same cells and names, except in the ECO's
region::

    eco: 17 cells added, 106333 fill cells before and 106340 after, 19 differ

The 19 are 6 fill cells removed and 13 placed in the rows of the new cells, whose gaps the new cells split
differently, on top of the 28 whose sites the new cells took. runs/p18_beam_edge_region.png shows the region (``make
beam-edge-picture``): the new cells in red, the fill cells placed again in orange and the new nets' wires.

.. image:: p18_beam_edge_region.png
   :width: 360

``make signoff-check-beam-edge`` built the level's abstract and six timing models and ran sign-off in full:

::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 329 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  routing      7 of 7 items passed, 648 s
    PASS  gatesim      20 of 20 items passed, 731 s
    PASS  drc          3 of 3 items passed, 822 s
    PASS  rtl          7 of 7 items passed, 1314 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pyxis_bt_beam_edge: run once with --record, and commit it
    SIGNOFF FAIL pyxis_bt_beam_edge (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check but the record passed. The level had no row in runs/signoff.csv yet. A second sign-off run of the same
database with ``--record`` wrote it (15 figures), and the row is committed with this record::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pyxis_bt_beam_edge: 30 passed; not applicable: antenna, levels, faults, record

``make -k signoff-own-beam-edge`` then passed on the same database: the changed-register check and the patch proof
with their self-tests, the four-state check on the patched RTL, the SLVT share (923 of 84,059 instances, 1.10%), the
chain flush through all eight chains, the floorplan check, the GDS layer check, and the hand-off check of the level's
views (every value within 1.23 ps), each with its self-test.

==================================== ================ ================
Figure                               Release 1.2      p18
==================================== ================ ================
setup slack, func SS, TT, FF (ps)    +21.2, +361.8,   +15.2, +361.8,
                                     +443.5           +443.4
setup slack, shift SS, TT, FF (ps)   +4,436.4,        +4,436.5,
                                     +4,569.3,        +4,569.4,
                                     +4,644.2         +4,644.3
hold slack, func and shift, SS, TT,  +20.7, +11.8,    +20.8, +11.9,
FF (ps)                              +3.6             +3.8
cells added, removed, resized, moved n/a              17, 0, 0, 0
nets rerouted                        n/a              594
placed cells, cell area (um2)        84,042, 12,814.2 84,059, 12,816.0
wire length (um), vias               540,142, 870,337 540,224, 870,707
router violations (sign-off)         0                0
DRC beyond the stock markers         0 (65,352)       0 (65,355)
clock-pin slew, skew, port skew (ps) 41.7, 131.3,     41.7, 131.4,
                                     26.0             26.1
static drop, power                   0.80%, 63.6 mW   0.80%, 63.6 mW
synthesised cells                    79,500           79,921
==================================== ================ ================

The level's abstract equals release 1.2's byte for byte. The timing models moved by 2.23 ps at most (integration
notes, Release 1.3). Synthesis of the patched RTL gives 421 more cells than release 1.2's, since it maps the whole
26-bit sum and limit afresh, while the database keeps the old cone and adds 17.

What was not checked
--------------------

p17 wrote no GDS, so DRC, LVS, the gate-level bench runs and the level's views were not run on it. The clock markers
that the router keeps were not cleared, only shown to be the trunk rule's and not the LEF's. The 64 router passes
that they cost could be cut, but the committed timing models are p18's, so that change waits for the next full run.
Release 1.3 needs ``make signoff`` from a clean checkout, which was not run.

Run p20 and release 1.3.1
=========================

Run p20 is ``make signoff FLOW_CORES=11`` in a clean checkout of commit df9fa9c with build/ empty. It differs from
release 1.3 (run p19) only in the hand-off views and their check: the views' sessions hold every clock gate's SE low,
the committed shift models of both levels are those written so from p19's databases, and the hand-off check fails on
any unconstrained endpoint (runs/p19_release.rst, Shift models after the release). Nothing else ran beside it but
the two ``signoff run --release`` runs of its last hour.

Both levels pass with the record compared, and the rebuilt check holds the fresh views to the mended committed
ones::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 319 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt_beam_edge: 31 passed; not applicable: antenna, levels, faults

Every sign-off figure equals p19's at both levels, 88 and 96 of them, except the RTL simulation's wall time: setup
+21.2 and +15.2 ps at SS in func, hold +3.6 and +3.8 ps at FF, 17 cells added, 594 nets rerouted. The abstract and all twelve timing models came out byte for byte as
committed. The hand-off check passed at both levels in every session, 458 values in func and 454 in shift, worst
1.23 ps, and its self-test failed all three bad inputs, the old shift constraints with 21,619 unconstrained
endpoints.

The databases are not bit for bit p19's. They equal them through the tree stage, and the global-route database
differs in content with the same repairs in its log, as in run p15. No sign-off figure and no view shows the
difference.

The run took 3 h 39 min 53 s, 40 min more than p19, since the two ``--release`` runs below shared the machine with
its last hour. Every own check passed at both levels, each with its self-test: the four-state check, the
removal-only platform check, the GDS layer check, the SLVT share (1.10%), the chain flush, the floorplan check, the
hand-off check, and at the ECO level the changed-register check and the patch proof.

Release 1.3.1
-------------

``signoff run --release`` ran at both levels on the same build, each with its own --out::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pyxis_bt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 319 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pyxis_bt_beam_edge: 31 passed; not applicable: antenna, levels, faults

The base level's release run started when that level's sign-off in ``make signoff`` had passed, before the ECO level
was built, and the ECO level's once its own sign-off had passed. Both read the build that ``make signoff`` wrote.

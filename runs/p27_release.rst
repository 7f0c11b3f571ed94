Run p27, release 2.1 from a clean checkout
==========================================

Run p27 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit fbd6063 with build/
empty. That commit carries release 2.1's RTL as frozen at 0818af0, the ECO stage of 3f32488, and the views and
record of run p26 (218b043). It ran 6 h 47 min and ended SIGNOFF PASS with every own script passing.

The machine had 15 cores at 2.0 GHz, and the run was alone on it apart from a 4-thread scan flush of the tree-stage
netlist. Every stage up to the final database gave the figures of p25 and p26, but took longer:

=================================== ============ ============
Stage                               p27          p26
=================================== ============ ============
synthesis (1_2_yosys)               5 min 44 s   n/a
global placement (3_3_place_gp)     7 min 14 s   n/a
clock tree (4_1_cts)                18 min 44 s  n/a
global routing (5_1_grt)            42 min 1 s   n/a
detailed routing (5_2_route)        2 h 12 min   65 min
final database after the start      3 h 40 min   2 h 0 min
=================================== ============ ============

p26's record gives only the two times in its column. Detailed routing ended with ``[INFO DRT-0199]   Number of violations
= 0.`` after stubborn-tile iterations, having stood at 5 to 13 violations from its fifth iteration on.

Flow
----

The tree stage inserted 221 buffers for setup (+0.096 ps after repair) and 809 hold buffers for 1,245 endpoints,
and global routing 232 hold buffers for 308 endpoints (+0.078 ps of setup after repair), with 0 overflow on every
layer. These are p25's and p26's figures. Scan stitching reported::

    scan chains: 13975 flops, 89 on sched_clk behind a lockup latch

tests/scan_flush/run.sh on a netlist written from the tree stage's database (write_verilog) passed, with chains 0
to 6 of 1,747 flops and chain 7 of 1,746, and its self-test failed the two planted faults as expected (1 min 55 s
and 1 min 42 s, four threads).

ECO stage
---------

The ECO stage moved the same eight clock pins as p26 by one level and split entry 34's root net::

    eco: net clknet_0_u_report.g_entry\[34\].entry_clock split for u_report.g_entry\[34\].word\[46\]$_DFF_P_, its loads up to 56.4 ps
    eco: 84 core_clk port registers, mean arrival 346.1 ps, 8 clock pins moved up, 0 clock buffers, 1 nets split

The ECO stage routed without violations, put delay cells in front of 6 endpoints under its hold margin and ended
at +12.91 ps of setup and +9.01 ps of hold in its session, p26's figures. Sign-off::

    SIGNOFF PASS pyxis_bt: 29 passed; not applicable: frozen, antenna, levels, faults, record

rebuilt passed, so the committed views equal the fresh ones, and --record wrote runs/signoff.csv unchanged. Every own
script passed, each self-test failing its bad input: four-state, SLVT, scan flush, clock power (4.340 mW), macro
clocks, clock-pin slew at SS (49.8 ps), floorplan and the hand-off check (worst arc 1.27 ps).

Not run
-------

``signoff run signoff/pyxis_bt.toml --release`` was not run on this build. The per-corner tables, power groups and
rails of this run were not read into the documents, which give run p26's.

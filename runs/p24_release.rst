Run p24, release 2.1's full run
===============================

Run p24 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit 0818af0 with build/
empty: release 2.0's flow, with the router's M2 and M3 adjustments of commit 9b87255, on the RTL of release 2.1's four
repairs (ingest beat count, acquisition gain, queue of six deferred measurement writes, restart of a track at age
255), frozen at that commit. The checkout was brought to commit af8b43a while the flow ran. That commit adds the bench
case reacquire and documents, and changes nothing in rtl/, constraints/, flow/ or signoff/. A 4-thread CI run of
af8b43a and two 4-thread probes below shared the machine with it.

Run p23, the first full run of release 2.1's first three repairs, reached its ECO stage after a detailed route
without violations. The session that ran it ended before the stage did, and its build was not kept.

Flow
----

The floorplan stage printed ``utilisation 56.9%``. At the tree stage the setup repair took 335 endpoints from
-143.1 ps to +0.015 ps, and the hold repair 1,254 endpoints from -124.6 ps to +10.0 ps with 425 hold buffers.
Global routing cleared its overflow in 12 of 30 extra iterations (M2 to M7 at 21.74% usage, no overflow), the slew
repair added 409 buffers in 159 nets, and the reroute fitted. The repair after it took setup from -71.2 ps over 308
endpoints to +0.006 ps, and hold from -76.7 ps over 854 endpoints to +10.0 ps with 542 hold buffers::

    final |      16 |    1587 |      222 |     12 |    41 |    +0.1% |    0.006 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0032] Inserted 542 hold buffers.

Detailed routing took 76 minutes and ended with ``[INFO DRT-0199]   Number of violations = 0.`` and no antenna
violations. The flow reached its final database 2 h 10 min after the start.

ECO stage
---------

The ECO stage read the routed database at +22.2 ps of setup and -8.09 ps of hold, added 4 clock buffers for 7 clock
pins over 50 ps, moved 34 output buffers beside their pins and repaired hold with 44 delay cells. Its incremental
route of 169 changed nets and 143 nets with a wire end on a tile edge took 57 minutes and ended without violations.
After its own extraction it read +22.43 ps of setup and +4.64 ps of hold, under its 9 ps margin at 25 endpoints, and
the round that puts a delay cell in front of each of them crashed OpenROAD::

    worst slack min 4.64
    .../stl_vector.h:1149: ... std::vector<_Tp, _Alloc>::operator[](size_type) const [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.
    Signal 6 received
     7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin

A probe (4 threads) on the stage's routed database, 6_1_fill.odb with its extraction, ran the same loop and stopped
with a segmentation fault on the second of the 25 paths, after the first path's endpoint had been asked for its setup
slack. The same probe with every endpoint read off the paths first, and the setup slacks asked for afterwards, listed
all 25 endpoints (hold +4.64 to +9.00 ps at FF, setup at least 385 ps) and ended normally. The setup query starts a
new timing search, which frees the paths that find_timing_paths returned. Commit 1ed79d5 reads the endpoints first in
both of the stage's loops. Release 2.0's runs p21b and p22 went through the same loops without a crash, and why
they did was not looked into.

The run was started again in the same checkout at commit 1ed79d5, and the flow went on from the routed database,
since nothing up to it changed.

Second start
------------

The ECO stage ran as before up to its route and then put a delay cell in front of each of the 25 endpoints, routed
their nets again without violations and read +22.43 ps of setup and +8.33 ps of hold in its session. Sign-off then
ran on the final database (about 20 minutes) and failed::

    FAIL  rebuilt      1 of 7 items passed, 0 s
    FAIL  clocks       15 of 16 items passed, 601 s
            fail port_skew/func/SS/core_clk: 0.069092 ns (at most 0.0625), u_report.g_entry[52].word[61]$_DFF_P_/CLK at 0.4274, mean 0.3583; 2 of 84 port registers over
    PASS  ir           2 of 2 items passed, 776 s
    FAIL  rtl          5 of 6 items passed, 1153 s
            fail registers: 505 of 14164 registers' next states differ from the RTL: u_ingest.beat_count[0], u_ingest.beat_count[1], u_ingest.beat_count[2], u_ingest.buffer_write_bank, u_ingest.buffer_write_data[0] and 500 more
            note: 2 registers of the RTL have no partner: u_ingest.mode[0], u_combiner.reciprocal_c14[15]
            note: 3 registers of the final netlist have no partner: scan_lockup, u_ingest.mode[3], u_ingest.mode[4]
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL pyxis_bt (not signed off): 25 passed; failed: rtl, clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

rebuilt held the committed timing models, release 2.0's, to this build. The abstract came out byte for byte as
committed, and the six models of this run are now in views/. --record wrote runs/signoff.csv from this run.

rtl lists 306 registers whose next state differs and 199 without a partner: 483 of them in u_ingest and 22 in the
combiner's ratio stage. The netlist has u_ingest.mode[3] and mode[4] where the RTL's mode[0] has no partner, so
synthesis has encoded the packet mode register anew, and every register whose next state reads the mode fails to
match. That reading rests on the names, and was not proved. equiv (final netlist against the synthesised one) and
gatesim (the bench on the netlists, 24 of 24) pass. A synthesis of u_ingest alone (Yosys ``synth -noabc``, outside the flow) found the mode
register as an FSM and recoded it one-hot at both commit e8ba55f (release 2.0) and 0818af0, and with ``-nofsm`` it
kept mode[2:0]. Release 2.0 passed rtl in p22 with the same recoding, so the recoding alone does not explain the miss,
and which change of release 2.1 makes the check fail was not found.

The port skew at SS is set by two scan chain ends in the report FIFO, which are port registers of scan_out in mode
func, and whose clocks come through their FIFO entry's gate and four tree levels (427.4 ps against a mean of
358.3 ps). TT and FF are met (51.6 and 44.3 ps), and so is the shift mode's looser limit. No mend was tried.

Figures on the final database (sign-off, mode func unless named):

============================ ================ ================ ================
Figure                       SS               TT               FF
============================ ================ ================ ================
setup, func                  +27.8 ps         +381.2 ps        +482.1 ps
setup, shift                 +4,511.2 ps      +4,626.7 ps      +4,694.5 ps
hold, func and shift         +22.1 ps         +14.0 ps         +8.11 ps
port skew, core_clk          69.1 ps          51.6 ps          44.3 ps
port skew, sched_clk         19.2 ps          16.3 ps          14.8 ps
============================ ================ ================ ================

Power on the workload at TT: power_mw 64.19 mW, of which macros 43.71 mW, combinational 9.28 mW, sequential
6.81 mW, clock network 4.40 mW (leakage 1.90 mW within these). workload_power_mw is 34.07 mW against the goal of
46.0 mW, with the memories at 13.58 mW on the workload. The static drop at those 64.19 mW is 6.12 mV (0.87%) on VDD
at measurement buffer 7 and 5.57 mV (0.80%) on VSS at measurement buffer 0.

Synthesis gave 82,423 cells, and the final database has 89,202 placed cells at 62.4% utilisation, 2,432 of them
SLVT (2.73%), 0 router violations and 0 DRC markers beyond the stock ones. Every own script passed, each with its
self-test failing its bad input: four-state, removal-only platform, GDS layers, SLVT share, scan flush of the eight
chains of 1,747 flops, clock power (4.404 mW), macro clock gates, clock-pin slew at SS (46.9 ps against 60),
floorplan and the hand-off check (worst arc 1.17 ps). The drop report of make views reads::

    power 64.19 mW, 43.71 mW of it in the memories
    on the workload (sign-off's workload_power_mw, power_mw less 30.128 mW): block 34.07 mW, memories 13.58 mW
    rail    worst mV   worst %   mean mV  status  worst place
    VDD          6.1      0.87       1.4  pass    u_meas_buffers.g_buffer[7].u_buffer.u_macro (234.89, 142.224)
    VSS          5.6      0.80       1.5  pass    u_meas_buffers.g_buffer[0].u_buffer.u_macro (10.52, 141.84)

The first start ran 3 h 21 min up to the crash, the second for 2 h 10 min from the routed database,
with sign-off and the own scripts in its last 40 minutes.

Not run: ``signoff run --release``, since sign-off failed; make macro-clock-offset and make hold-cells on this
database.

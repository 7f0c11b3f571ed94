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

The ECO stage and sign-off of the second start were still running when this record was written.

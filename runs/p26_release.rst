Run p26, release 2.1's third full run
=====================================

Run p26 is ``make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record`` in a clean checkout of commit 8bb1df4 with build/
empty, on release 2.1's RTL as frozen at commit 0818af0. Its flow ran at 8bb1df4, and the checkout was brought to
31760be and then 3f32488 for the ECO stage, whose script is all that those commits change. The ECO stage at 3f32488
ran with ``FLOW_CORES=14``. A probe ECO stage on p25's routed database (4 threads), a 4-thread CI run of 31760be and
short probes shared the machine with it.

Probe on p25's routed database
------------------------------

Commit 8bb1df4 stops a port register's pin below a net that a clock gate drives, and drops 9e2ace8's BUFx4f. Its ECO
stage on p25's routed database (``make signoff FLOW_CORES=4 SIGNOFF_ARGS=--record`` in p25's checkout, brought to
8bb1df4) moved all eight late pins by one level, and sign-off failed clocks on the clock-pin slew alone (and rebuilt,
on p25's views)::

    fail slew/func/TT: 61.049 ps (at most 60), u_report.g_entry[34].word[45]$_DFF_P_/CLK; 1 of 13993 pins over
    port_skew/func/SS/core_clk pass 0.039905 ns (at most 0.0625), u_ingest.port_data[57]$_DFF_P_/CLK at 0.3072, mean 0.3471; 0 of 84 port registers over

make clock-tree-report read 67.0 ps at SS on the same pin. A probe with sign-off's SS parasitics shows the pin on
the root net of FIFO entry 34, a BUFx24 whose ten loads span 70 um, 44 um from the driver::

    clkbuf_0_u_report.g_entry[34].entry_clock 182682 112050 BUFx24_ASAP7_75t_L fanout 10 in 333.626312 out 372.332153 slew 37.098389
         load u_report.g_entry[34].word[45]$_DFF_P_/CLK 226908 116370 arrival 390.848755 slew 65.173607
         load clkbuf_3_7_0_u_report.g_entry[34].entry_clock/A 208656 114210 arrival 390.077637 slew 63.470680

On p25's routed database, before the ECO stage, that net's loads already read 43.3 to 56.4 ps at SS. With placement
parasitics on the probe's final database, a second BUFx24 fed from the gate and taking the loads east of the root
brought the pin from 55.1 to 46.0 ps, but the ICGx1 then drove two BUFx24 and the pin arrived 20.4 ps later. With
the gate sized to ICGx2, ICGx3, ICGx4, ICGx5 or the LVT ICGx2, the pin read 44.1 to 44.5 ps and arrived 1.8 to
13.7 ps earlier than before the split. ICGx4 keeps the flow's one threshold voltage for the entry gates. Sign-off's
equiv and rtl checks (``signoff run --only equiv,rtl``) on the probe's final database with that gate swapped to
ICGx4 passed. Commit 31760be splits a net whose loads read over 45 ps at SS before a pin moves onto it, and sizes an
ICGx1 that then drives two buffers to ICGx4.

Flow
----

The flow reached its final database 2 h 0 min after the start. Its tree stage gave the same database as p25's (the
same checksum), with 809 hold buffers; global routing and detailed routing (65 minutes, 0 violations) gave other
checksums than p25's, but the ECO stage's session read the same arrivals at every port register, and sign-off read
the same setup at SS (+16.2 ps), hold at FF (+8.48 ps) and power (63.80 mW) as on p25.

ECO stage at 31760be
--------------------

The ECO stage moved the same eight pins by one level and split entry 34's root net once::

    eco: net clknet_0_u_report.g_entry\[34\].entry_clock split for u_report.g_entry\[34\].word\[46\]$_DFF_P_, its loads up to 56.4 ps
    eco: 84 core_clk port registers, mean arrival 346.1 ps, 8 clock pins moved up, 0 clock buffers, 1 nets split

It routed 222 changed nets and 141 nets with a wire end on a tile edge without violations, put a delay cell in
front of each of the 7 endpoints under its 9 ps margin after the route, and ended at +12.91 ps of setup and
+9.01 ps of hold in its session. Sign-off on that database passed clocks, and failed only rebuilt on p25's views::

    PASS  clocks       16 of 16 items passed, 688 s
    port_skew/func/SS/core_clk pass 0.039936 ns (at most 0.0625), u_ingest.port_data[57]$_DFF_P_/CLK at 0.3072, mean 0.3471; 0 of 84 port registers over
    slew/func/TT pass 57.723 ps (at most 60), u_report.g_entry[34].word[45]$_DFF_P_/CLK; 0 of 13993 pins over
    SIGNOFF FAIL pyxis_bt (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The own clock-pin slew check at SS failed on the same pin, and make stopped there, so the floorplan and hand-off
checks were not run on this database::

    TREE slew worst 62.1 ps at u_report.g_entry[34].word[45]$_DFF_P_/CLK
    TREE-SLEW FAIL 62.1 ps over 60 ps

The new BUFx24 had been placed beside the root buffer, at x = 181.1 um, so the pin at x = 226.9 um still had 46 um
of wire (sign-off's SS parasitics: 60.1 ps at the pin, 50.2 to 55.2 ps at the other loads of the new net, 24.7 ps at
its driver). Commit 3f32488 places the new buffer at the centre of the loads that it takes. The head of the stage on
p26's routed database then put it at x = 204.8 um, and with placement parasitics the pin read 23.9 ps where it had
read 44.2 ps beside the driver, 1.4 ps later from the gate's output.

Final database
--------------

The ECO stage at 3f32488 (14 threads) moved the same eight pins, split entry 34's root net with the new BUFx24 at the
centre of its loads, routed without violations and ended at +12.91 ps of setup and +9.01 ps of hold in its session.
Sign-off on the final database failed only rebuilt, which compared p25's models; views/ and runs/signoff.csv now
hold this run's models and --record (commit 218b043)::

    port_skew/func/SS/core_clk 0.039936 ns (at most 0.0625), u_ingest.port_data[57]$_DFF_P_/CLK at 0.3072, mean 0.3471; 0 of 84 port registers over
    slew/func/TT 43.349 ps (at most 60), u_report.g_entry[34].word[41]$_DFF_P_/CLK; 0 of 13993 pins over
    SIGNOFF FAIL pyxis_bt (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Every own script passed, each with its self-test failing its bad input: four-state, SLVT share, scan flush (seven
chains of 1,747 flops and one of 1,746), clock power (4.340 mW), macro clock gates, clock-pin slew at SS
(``TREE-SLEW PASS 49.8 ps within 60 ps``), floorplan and the hand-off check (worst arc 1.27 ps).

============================ ================ ================ ================
Figure                       SS               TT               FF
============================ ================ ================ ================
setup, func                  +16.2 ps         +357.3 ps        +465.5 ps
setup, shift                 +4,544.2 ps      +4,643.6 ps      +4,704.2 ps
hold, func and shift         +18.9 ps         +13.0 ps         +8.48 ps
port skew, core_clk          39.9 ps          29.5 ps          25.2 ps
============================ ================ ================ ================

The setup and hold figures are those of the run at 31760be, which this database repeats at SS and FF in the
figures of sign-off's summary (setup +16.2 ps at SS, hold +8.48 ps at FF); the full table was read on that
database. Power on the workload at TT: power_mw 63.80 mW, workload_power_mw 33.68 mW against the goal of 46.0 mW.
The static drop at those 63.80 mW is 0.87% (sign-off's ir_drop_pct figure, VDD); the VSS figure was not read on this database (0.79% at 31760be). The final database has
86,564 placed cells.

``signoff run signoff/pyxis_bt.toml --release --out build/signoff_release`` on 218b043 in the same build::

    SIGNOFF PASS pyxis_bt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``make signoff`` was not run again from a clean checkout of 218b043.

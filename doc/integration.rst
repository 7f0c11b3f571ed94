Integration notes
=================

Pyxis-BT is placed four times on the chip, once per component carrier. Each copy is a hard block with its own clocks,
resets and streams, fed with power from bumps over it. This page is the reference for the top level: what the block
occupies, where its pins and feed points are, and what it assumes of the chip.

Outline and placement
---------------------

The die is 245.579 x 165.24 um (40,579.5 um2), with the core at (2.16, 2.16) to (243.378, 163.08) um. The outline is
frozen. The abstract (a CLASS BLOCK macro) has its origin at the die's lower left corner. The block's height is 612
rows of 0.27 um.

The block may be placed in R0, MY, MX or R180, which keep every layer's routing direction and the memories' M4 pins
horizontal. A turn by 90 degrees is not allowed. The streams enter on the west edge and leave on the east edge in R0,
so MY suits a copy whose measurement source lies to the east. The feed points below move with the block.

Pins
----

Every signal pin is a 0.2 um stub on the die edge. Positions are the pin's centre in the block's own coordinates.

=============================== ===== ======= ==================== ===========================================
Pins                            Edge  Layer   Position (um)        Spacing
=============================== ===== ======= ==================== ===========================================
meas_tdata[0] to [63]           west  M4, M6  y 47.196 to 113.744  about 1.05 um, alternating M4 and M6
meas_tlast, meas_tready,        west  M4, M6  y 114.828 to 118.032 continuing the same order
meas_tuser, meas_tvalid
rpt_tdata[0] to [63]            east  M4, M6  y 88.620 to 117.264  about 0.45 um, alternating M4 and M6
rpt_tlast, rpt_tready,          east  M4, M6  y 117.708 to 118.620 continuing the same order
rpt_tvalid
scan_in[0] to [7]               south M5      x 105.276 to 134.460 4.17 um
core_rst_n, core_clk, scan_en,  south M5      x 138.636 to 155.292 4.17 um, in this order
sched_clk, sched_rst_n
scan_out[0] to [7]              south M5      x 159.468 to 188.652 4.17 um
VDD, VSS                        top   M7      straps over the core 0.544 um wide, each rail every 5.4 um
=============================== ===== ======= ==================== ===========================================

The abstract (views/pyxis_bt.lef) gives the exact shapes. The chip's stack ends at M7 as well. The block's grid takes
M6 and M7 over the whole core, and the abstract obstructs M1 to M7 over the whole outline, so the chip routes
nothing over the block and reaches the pins from outside it.

Supplies and bumps
------------------

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), and VSS. Both are fed from bumps whose landing pads sit
on the block's M7 straps. Each rail has one bump per 50 x 50 um on a lattice, and the VSS lattice is shifted by 25 um
in x and y against VDD's. The pads are taken as 20 um squares, each feeding every crossing of its rail's M7 and M6
straps beneath it. The chip must confirm the bump positions and the pad size.

====== ===== ============================================ ===================================
Rail   Bumps Pad centres x (um)                           Pad centres y (um)
====== ===== ============================================ ===================================
VDD    20    7.91, 57.91, 107.91, 157.91, 207.91          7.66, 57.66, 107.66, 157.66
VSS    15    32.91, 82.91, 132.91, 182.91, 232.91         32.66, 82.66, 132.66
====== ===== ============================================ ===================================

signoff/bumps.toml lists the feed points (make bumps writes it from the floorplan). The static drop limit is 3% of
0.7 V (21 mV) for each rail, and it is the block's whole share: the drop in the chip's own grid and bumps adds to it,
so the chip must either hold its own part to nothing or take part of the 3%. The drop is taken with each memory at
its full-activity draw (2.5 mW a 256x64, 4 mW a 256x128) at any access rate, and the drop report gives the figures
with the power at which they were taken (see Static drop below).

Clocks
------

core_clk (1.250 ns) and sched_clk (1.876 ns) are asynchronous and enter on the south edge. Each drives its own tree
in the block. In mode shift one tester clock drives both ports at 100 MHz, with scan_en high. The block's shift
timing takes both ports to switch on the same tester edge, so any skew that the chip adds between them comes off the
hold slack of the paths between the two clocks.

The insertion delay of each tree, from the clock port to the mean arrival of its port registers, as sign-off
measured it on the final database of run p26, whose views are handed over:

=========== ========= ========= =========
Clock       SS        TT        FF
=========== ========= ========= =========
core_clk    347 ps    256 ps    206 ps
sched_clk   233 ps    168 ps    133 ps
=========== ========= ========= =========

The core_clk port registers lie within 39.9 ps of their mean at SS, 29.5 ps at TT and 25.2 ps at FF, and the
sched_clk ones within 56.2, 43.9 and 37.3 ps. Sign-off's clock skew over all registers was not read on this
database. On run p25's, whose trees differ only at the eight port registers that the ECO stage moves and at the clock
net that it splits, it is 208.6 ps at SS. The timing models carry each tree's minimum and maximum delay as well.

Port budgets
------------

=============================== ============================================================================
Assumption                      Value the block was closed against
=============================== ============================================================================
meas_* stream                   core_clk, 560 ps of the 1,250 ps period outside the block, west edge
rpt_* stream                    sched_clk, 750 ps of the 1,876 ps period outside the block, east edge
every port in shift             4 ns of the 10 ns period outside the block
Drivers and loads               every port driven by BUFx4_ASAP7_75t_R and loaded with 5 fF
=============================== ============================================================================

The budgets count from the clock port. rpt_tready reaches the block's output register enable and the FIFO read
without a register, so the sink's ready must arrive within its 750 ps budget.

Resets
------

core_rst_n and sched_rst_n are asynchronous and active low. Each is synchronised for assertion and release inside the
block, and both clocks must run during a reset. Power-up asserts both together.

============================== ================================ =====================================================
Reset                          Minimum length                   Effect
============================== ================================ =====================================================
core_rst_n alone               4 core_clk cycles (5.0 ns)       Engine, combiner and ingest are reset, and the stores
                                                                return to their defaults. The report FIFO keeps its
                                                                words and goes on draining.
sched_rst_n alone              6 sched_clk cycles (11.3 ns)     The report FIFO and its write side are cleared. Output
                                                                resumes with the next sweep, after a closing word.
both together                  8 sched_clk cycles of overlap    Everything above, and the ingest's record of an open
                               (15 ns)                          packet is cleared.
============================== ================================ =====================================================

meas_tready and rpt_tvalid fall as soon as their domain's reset is caught, so no transfer completes while the logic
behind a port is in reset. After a report reset, and at power-up, the first word on the report stream is a closing
word (rpt_tdata zero with rpt_tlast), which the sink must accept and may discard. The interface description gives each
reset's behaviour in full.

Scan
----

The block has eight scan chains from scan_in[i] to scan_out[i], all on the south edge: chains 0 to 6 of 1,747 flops
and chain 7 of 1,746, 13,975 in all. Every scan flop shifts on the rising edge and inverts the shifted bit, so a chain of odd length
returns its input inverted. Chain 7 ends with the 89 sched_clk flops behind one lockup latch, transparent while
core_clk is low, and no other chain passes between the clocks. scan_en selects shift when high and must be held low in
functional operation. scan_in and scan_out are timed in mode shift like every other port, with 4 ns of the 10 ns
period outside the block. scan_en is held by case analysis in both modes, so it has no arc in the timing models, and
the top level must settle it well before the first shift or capture edge.
Each scan_in drives a buffer beside its pin, and each scan_out is driven by one. Both resets must be held inactive
while shifting.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into build/views/. By default that is the ECO
stage's database, and VIEWS_ODB names another. Every view that depends on a corner comes from an OpenROAD session of
its own that reads only that corner's libraries, so that no view mixes corners. The flow itself times only SS and FF,
so the TT sessions read the kit's TT cell libraries. The memories have a typical view only, which every corner reads.

========================== ==============================================================================
File                       Content
========================== ==============================================================================
pyxis_bt.gds               copy of the database's 6_final.gds
pyxis_bt.v                 netlist of the final database without filler, decap and tap cells
pyxis_bt.func.sdc          constraints of mode func with propagated clocks and port delays as numbers
pyxis_bt.shift.sdc         constraints of mode shift, written the same way
pyxis_bt.CORNER.spef       parasitics extracted by OpenRCX with the kit's rules, for ss, tt and ff
pyxis_bt.lef               abstract with signal pins on M4, M5 and M6 at their edges, VDD and VSS on M7,
                           and M1 to M7 and the threshold-voltage implants obstructed over the whole block
pyxis_bt.MODE.CORNER.lib   timing model of mode func or shift at ss (SS, 0.63 V, 100 C), tt (TT, 0.70 V,
                           25 C) or ff (FF, 0.77 V, 0 C), six files
pyxis_bt.ir.txt            static drop of each rail with its worst place, and the feed points
pyxis_bt.ir.png            map of the drop on both rails
========================== ==============================================================================

The kit has one set of extraction rules, so the three SPEF files are identical and the corners differ only in the
Liberty read with them.

The abstract and the six timing models are also kept in views/, so that the top level can take them from a
checkout. Their first lines say that make views generated them. ``make views-refresh`` copies them there from
build/views/, and sign-off's rebuilt check holds every fresh build to the committed copies (the abstract exactly,
the Liberty figures within 1% or 0.5 ps). The GDS, netlist and SPEF files are never committed. The six timing
models in views/ are those of run p26's final database (ECO stage at commit 3f32488), which run p27 rebuilt equal in its sign-off,
and the abstract is unchanged byte for byte since release 1.3.1. Each earlier release's views are taken from its own commit (df9fa9c for
release 1.3.1, e8ba55f for release 2.0).

In the SDC files every port delay counts from the clock port. The mode constraints measure a budget from the clock
arrival at a register near the mean of the tree. The written value adds that arrival to an input delay and subtracts
it from an output delay, with the late arrival for -max and the early one for -min. These arrivals are those of the
SS corner, so a fast-corner analysis with these files is optimistic for hold at the inputs and pessimistic at the
outputs.

The timing models are written by write_timing_model, which sets the port delays, port loads and derates of the
constraints aside. Its sessions read a copy of the mode's constraints without set_driving_cell (build/views/undriven/),
because the tool would otherwise add the clock port's driver to every arc, and the top level applies its own
drivers. The same copy holds the SE pin of every clock gate low. OpenSTA passes no edge through an ICG cell whose SE
is held high, so with scan_en high alone every register behind a gate would be unclocked in mode shift, and the
shift models would lack the arcs of scan_in, scan_out and rpt_tdata. With SE low the gate passes the clock as it does
in shift, and the func models do not change, since scan_en already holds SE low there. The setup and hold arcs are
single values for ideal input edges, the clock-to-output arcs are tables over the output load, and each clock carries
the minimum and maximum delay of its tree. The models carry no on-chip
variation derate, so the top level applies its own. The bounds on the clock crossings lie inside the block and do
not appear in them.

Hold inside the block at the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's worst hold slack at the FF corner is +3.6 ps in release 1.2 and +3.8 ps at the ECO level of release 1.3
(runs p16 and p18, sign-off's own figures). The sign-off command's notes on closing (``signoff help closing``, asap7
at 20,000 cells and more) report a case in which hold inside a block read 4 to 6 ps worse in flat timing of its top
level than in the block alone. If that holds here, flat timing of the chip can show hold misses of up to about 2 ps
on the block's own FF paths, which the block's sign-off does not see. No flat timing of a top level with this block
has been run here, and the block keeps no margin for it.

Estimates
~~~~~~~~~

The fakeram macros have typical views only, and the block's constraints derate them by 10% at every corner. The
figures that rest on them are estimates:

* the slack of every path through a memory in the block's own sign-off, which the SDC files carry to the top level
  with the same derate.
* the power and the static drop in the drop report, since the memories' power is the typical Liberty's own plus an
  assumed draw.

The timing models do not rest on the memory views. In run p11 the hand-off check found no worst path of a model arc
that passes through a memory, in any mode or corner, and write_timing_model leaves the derate out.

Static drop
~~~~~~~~~~~

``make ir`` writes the drop report and map from the drop analysis of a sign-off run. VIEWS_SIGNOFF names the run's
folder (build/signoff/pyxis_bt by default, where signoff run writes), and VIEWS_BUMPS the feed points that the run
was given (signoff/bumps.toml by default). scripts/ir_map.py draws the map. The target fails when the run has no drop
analysis, or was fed at another number of points than the file lists.

Sign-off charges each memory its Liberty power on the workload plus the limits' macro_mw (2.372 mW a 256x64,
3.872 mW a 256x128), which is at least the memory's full-activity draw at any access rate, and the standard cells
their power on the workload. The report gives the power at which the drop was taken, the memories' part of it, and
beside them the block's and the memories' power on the workload, which is sign-off's workload_power_mw, power_mw
less the 30.128 mW that the full-activity charge adds to the memories' workload draw.

The sign-off runs of release 1.1, on run p14's ECO stage's database, and of release 1.2 (run p16), on its own, with
the 20 VDD and 15 VSS pads of signoff/bumps.toml, each gave the following at 63.6 mW (mode func, TT, 0.7 V), with
every macro clocked in every cycle and so at its full-activity draw. Both rails are well inside the 3% budget.
Release 2.0's drop was taken at its workload power instead (see Release 2.0 below).

====== ========== ============ ========== ==========================================================
Rail   Worst (mV) Worst (%)    Mean (mV)  Worst place (um)
====== ========== ============ ========== ==========================================================
VDD    5.5        0.78         1.5        measurement buffer 7 macro (234.9, 142.2)
VSS    5.6        0.80         1.6        clock buffer beside buffer 3's clock pin (103.4, 163.1)
====== ========== ============ ========== ==========================================================

Run p26 of release 2.1, whose views are handed over, took it on the required
basis at 63.80 mW (mode func, TT), 43.7 mW of it in the memories, whose draw on the workload is 13.6 mW, for a block
power on the workload of 33.68 mW. The VDD figure is that of its final database. The VSS figure was read on the same
run's ECO stage at commit 31760be, at the same power, and not on the final database. Both rails are well inside the
3% budget:

====== ========== ============ ===================================
Rail   Worst (mV) Worst (%)    Database
====== ========== ============ ===================================
VDD    6.11       0.87         final (ECO stage at 3f32488)
VSS    5.54       0.79         ECO stage at 31760be
====== ========== ============ ===================================

Hand-off check
~~~~~~~~~~~~~~

``make check-handoff`` checks the views in build/views/ against each other with scripts/check_handoff.tcl. The pins
part reads the abstract and the netlist. Every pin must lie at or below M7, VDD and VSS on M7 only, and each signal
pin on its own edge only (meas_* west, rpt_* east, clocks, resets and scan_* south). The abstract's signal pins must
equal the netlist's ports, with the same directions. The lef target itself fails on any pin or obstruction above M7.

The timing part runs OpenSTA alone, once for each mode and corner, on the netlist, the corner's SPEF and cell
libraries and the mode's constraints without drivers. It times the block as the model was made, with ideal input
edges, no derate and 5 fF on every output. For each input and clock it takes the worst setup and hold value over the
registers that the input reaches (the data delay less the clock's delay to the register, plus the register's own
setup or hold time). For each output and clock it takes the latest arrival. Every value, rise and fall, must lie
within 2 ps of the model's arc, whose clock-to-output table is interpolated at 5 fF. An arc that only one side has
fails too, and so does any endpoint that OpenSTA leaves unconstrained, since its arcs would be missing on both sides.
``make check-handoff-selftest`` shows that the check fails on a copy of the abstract with rpt_tvalid moved to the west
edge, on a copy of the func ss model with the setup arc of meas_tvalid 10 ps longer, and on the shift constraints
without the clock gates' case (21,619 unconstrained endpoints at SS).

On run p19's two databases (releases 1.2 and 1.3) both parts pass with the clock gates' case: 156 signal pins on
their own edges and equal to the netlist's ports, VDD and VSS on M7, no pin above M7, and every value within 2 ps in
every session. The two levels give the same counts and worst differences.

====== ====== ========= ================= ==================================================================
Mode   Corner Values    Worst difference  Where
====== ====== ========= ================= ==================================================================
func   ss     458       1.23 ps           scan_out[1] clock-to-output
func   tt     458       0.89 ps           scan_out[1] clock-to-output
func   ff     458       0.73 ps           scan_out[1] clock-to-output
shift  ss     454       1.23 ps           scan_out[1] clock-to-output
shift  tt     454       0.89 ps           scan_out[1] clock-to-output
shift  ff     454       0.73 ps           scan_out[1] clock-to-output
====== ====== ========= ================= ==================================================================

The setup and hold arcs agree exactly, since both sides time the same netlist and parasitics. The clock-to-output
tables do not quite. write_timing_model reads the driver's own table at the load on the axis alone, so the wire
inside the block between the output buffer and the pin drops out of every point of the table, and the arc is short by
about that wire's capacitance times the driver's slope. In run p12 rpt_tdata[49]'s buffer stood 6.3 um from its pin
and its arc was 2.12 ps short at SS. The ECO stage now moves every output buffer more than 3 um from its pin to the
core edge beside it, and in runs p13 and p14 every clock-to-output arc lies within 1.28 ps. Mode shift has four values
fewer than func, because both resets are held inactive there and have no setup arc.

Up to release 1.3 the shift models were written without the clock gates' case. OpenSTA then left 21,619 endpoints
unconstrained in mode shift, and both the models and the check held only 278 values a session. The 88 arcs that were
missing from each shift model are scan_in's setup and hold (16), seven of the eight scan_out clock-to-output arcs and
all 65 of rpt_tdata and rpt_tlast. The clocks' latest tree arrival in the old shift models left out the gated
registers too: core_clk's rising maximum at SS was 365.3 ps and is now 420.6 ps, and sched_clk's 202.0 and now
232.1 ps, the func models' values. A top level that took clock latency or scan timing from the shift models of
release 1.3 or earlier should take them again. The func models are the same with or without the case, byte for byte.

Release 1.3 (ECO beam_edge)
---------------------------

ECO beam_edge changes the report word's beam field (interface description, Report stream) and nothing else that the
ports show. It is made on release 1.2's routed database: 17 cells are added in free sites near the beam index
registers, no cell is removed or moved, and the scan chains and clock trees stay as they are. In a checkout of release
1.3 or 1.3.1, ``make views-beam-edge`` writes the level's views into build/views_beam_edge/. The main line carries the
change in its RTL since commit 8b4f103.

============================== ========================================================================================
View                           After the ECO
============================== ========================================================================================
pyxis_bt.lef                   kept: the level's abstract equals release 1.2's byte for byte, and sign-off holds it to
                               views/pyxis_bt.lef
pins, outline, bumps           kept, with the feed points and the clock pins' latencies
pyxis_bt.v, pyxis_bt.gds       taken again: the netlist has the 17 cells and their nets, the GDS their layout and wires
pyxis_bt.MODE.CORNER.lib       taken again, from views/beam_edge/ of the release's commit
pyxis_bt.CORNER.spef, SDC      taken again with the netlist, since they name its nets; the constraints are unchanged
============================== ========================================================================================

The change lies between two registers of the engine loop, so no port arc passes through it, and no arc appears or
disappears. The values move all the same, because the router touched 594 nets while it worked round the clock trunks'
double spacing, clock nets among them (runs/p17_beam_edge.rst). Release 1.3's ``make beam-edge-arcs`` compared the
level's timing models with release 1.2's table by table. On the models written from run p19's two databases:

====== =========================== ====================== =============================================
Mode   Tables that differ          Largest change         Next largest
====== =========================== ====================== =============================================
func   486 to 488 of 776 a corner  2.23 ps, scan_out[4]   1.26 ps, rpt_tvalid clock-to-output at SS
                                   clock-to-output at SS
shift  482 to 484 of 772 a corner  2.23 ps, scan_out[4]   1.26 ps, rpt_tvalid clock-to-output at SS
                                   clock-to-output at SS
====== =========================== ====================== =============================================

The clock trees' latency arcs move by 0.85 ps at most, and the cell area grows by 1.733 um2. A top level that was
balanced on release 1.2's models should time the block again with the new ones. The hand-off check of the level
holds the new models to the level's own netlist and parasitics, as for release 1.2.

Release 2.0 (power recovery)
----------------------------

Release 2.0 keeps release 1.3's function, pins, outline, bumps and constraints, and is implemented again from
synthesis to GDS: every macro is clocked through a gate of its own, the clock tree's buffers are sized for their
loads, and the engine loop's stages share one gate. Its release run p22 (runs/p22_release.rst) signed it off with the
figures of run p21b, its ECO stage run again on p21's routed database (runs/p21_power.rst), which the table and the
text below give.

================================ ====================================================================================
View                             Release 2.0
================================ ====================================================================================
pyxis_bt.lef, pins, outline      kept: run p21's abstract equals release 1.3.1's byte for byte, and sign-off holds
                                 the committed one to a fresh build
bumps and feed points            kept
pyxis_bt.v, pyxis_bt.gds         taken again: a new netlist and layout
pyxis_bt.MODE.CORNER.lib         taken again: every model differs from release 1.3.1's
pyxis_bt.CORNER.spef, SDC        taken again with the netlist; the constraints themselves are unchanged
drop report                      taken again, at the new power
================================ ====================================================================================

The block draws 33.2 mW on the workload at TT, where release 1.3.1 drew 63.6 mW, all of it from the one VDD rail and
returned on VSS: 13.6 mW in the macros (38.1), 4.4 mW in the clock network (10.2), 8.4 mW combinational, 6.8 mW
sequential. Its static drop, 5.05 mV (0.72%) on VDD and 5.94 mV (0.85%) on VSS, was taken at those 33.2 mW, with
each memory at its draw on the workload and not at the full-activity draw that the drop budget assumes. Release 2.1
takes the drop on the required basis (see Static drop).

The trees are new, so every arc moves. scripts/compare_liberty.py (make views-arcs) compared p21b's timing models
with release 1.3.1's table by table: 765 of 776 tables differ in each func model and 761 of 772 in each shift model,
and no arc appears or disappears. The largest changes are the clock-to-output arcs of rpt_tdata (up to 125 ps at SS,
98 ps at TT and 81 ps at FF, on rpt_tdata[20]) and core_rst_n's setup (up to 81 ps), and the cell area falls by
722 um2. The clock trees
arrive earlier at the mean register: core_clk at 347, 256 and 205 ps at SS, TT and FF (371, 282 and 234 ps in release
1.3.1), and sched_clk at 206, 149 and 118 ps (243, 184 and 152 ps). A top level balanced on release 1.3.1's models
must take the new ones and time the block again. Hold at FF inside the block is +8.44 ps in p21b (+1.55 ps in p21),
above the 6 ps that flat timing of a top level is reported to take from a block.

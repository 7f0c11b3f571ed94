Integration notes
=================

Pyxis-BT is placed four times on the chip, once per component carrier. Each copy is a hard block with its own clocks,
resets and streams. This page collects what the chip must provide and confirm. It grows with the hand-off views.

Supplies and bumps
------------------

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), and VSS. Both are fed from bumps on M7. The power grid
assumes each rail's bumps 50 um apart in a staggered array over the block, and the static-drop budget of 3% (21 mV) is
the block's whole share. The chip must confirm the bump array and pitch, and whether part of the 3% goes to the chip's
own grid, since the drops of the two levels add. The chip's stack ends at M7 as well, and the block's abstract
obstructs M1 to M7 over its whole area, so the chip's nets are routed around the block. The feed points used for the
block's own drop analysis are listed in signoff/bumps.toml (make bumps writes it from the floorplan).

Ports
-----

=============================== ============================================================================
Assumption                      Value the block was closed against
=============================== ============================================================================
meas_ stream                    core_clk, 560 ps of the 1,250 ps period outside the block, west edge
rpt_ stream                     sched_clk, 750 ps of the 1,876 ps period outside the block, east edge
Drivers and loads               every port driven by BUFx4_ASAP7_75t_R and loaded with 5 fF
Clocks                          core_clk and sched_clk asynchronous, both running during every reset
Resets                          core_rst_n and sched_rst_n asynchronous, minimum lengths in the interface
                                description. Power-up asserts both together.
Scan                            eight chains, scan_en and both clocks from one tester clock at 100 MHz
=============================== ============================================================================

rpt_tready reaches the block's output register enable without a register, so the sink's ready must arrive within its
750 ps budget.

After a report reset, and at power-up, the first word on the report stream is a closing word (rpt_tdata zero with
rpt_tlast). The sink must accept it and may discard it.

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
the Liberty figures within 1% or 0.5 ps). The GDS, netlist and SPEF files are never committed. The copies in views/
are those of run p11's final database before the ECO stage, so they must be refreshed from the ECO stage's database
before sign-off.

In the SDC files every port delay counts from the clock port. The mode constraints measure a budget from the clock
arrival at a register near the mean of the tree. The written value adds that arrival to an input delay and subtracts
it from an output delay, with the late arrival for -max and the early one for -min. These arrivals are those of the
SS corner, so a fast-corner analysis with these files is optimistic for hold at the inputs and pessimistic at the
outputs.

The timing models are written by write_timing_model, which sets the port delays, port loads and derates of the
constraints aside. Its sessions read a copy of the mode's constraints without set_driving_cell (build/views/undriven/),
because the tool would otherwise add the clock port's driver to every arc, and the top level applies its own
drivers. The setup and hold arcs are single values for ideal input edges, the clock-to-output arcs are tables over
the output load, and each clock carries the minimum and maximum delay of its tree. The models carry no on-chip
variation derate, so the top level applies its own. The bounds on the clock crossings lie inside the block and do
not appear in them.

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
analysis, or was fed at another number of points than the file lists. The sign-off run of run p11, with its final
database before the ECO stage and the 15 VDD and 16 VSS bumps 50 um apart that signoff/bumps.toml listed then, gave
the following at 94.8 mW (mode func, TT, 0.7 V). Both rails exceed the 3% budget.

====== ========== ============ ========== ==========================================================
Rail   Worst (mV) Worst (%)    Mean (mV)  Worst place (um)
====== ========== ============ ========== ==========================================================
VDD    23.6       3.37         15.3       clkbuf_leaf_6_core_clk (82.1, 145.5)
VSS    30.9       4.41         16.4       calibration store 0 macro (10.5, 22.9)
====== ========== ============ ========== ==========================================================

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
fails too. ``make check-handoff-selftest`` shows that the check fails on a copy of the abstract with rpt_tvalid moved
to the west edge, and on a copy of the func ss model with the setup arc of meas_tvalid 10 ps longer.

The check fails on run p11 (final database before the ECO stage).

====== ====== ====== ========= ============ ================= ==============================================
Mode   Corner Arcs   Values    Worst setup  Worst clock-to-   Clock-to-output arcs beyond 2 ps
                               or hold      output
====== ====== ====== ========= ============ ================= ==============================================
func   ss     229    458       0.00 ps      86.0 ps           scan_out[0] to [7], rpt_tdata[49] (2.02 ps)
func   tt     229    458       0.00 ps      58.0 ps           scan_out[0] to [7]
func   ff     229    458       0.00 ps      43.6 ps           scan_out[0] to [7]
shift  ss     139    278       0.00 ps      17.1 ps           scan_out[7]
shift  tt     139    278       0.00 ps      14.8 ps           scan_out[7]
shift  ff     139    278       0.00 ps      13.5 ps           scan_out[7]
====== ====== ====== ========= ============ ================= ==============================================

The setup and hold arcs agree exactly, since both sides time the same netlist and parasitics. The clock-to-output
tables do not. write_timing_model reads the driver's own table at the load on the axis alone, so the wire inside the
block drops out of every point of the table, and the arc is short by about that wire's capacitance times the
driver's slope. Behind the output buffers of the meas_* and rpt_* ports (about 0.5 fF) this stays within 2 ps, except
rpt_tdata[49] at SS. In run p11, scan_out[0] to scan_out[4] are driven straight from the chains' last flops over up
to 15.6 fF with 225 ps edges at SS, and their arcs are up to 86 ps short. The ECO stage buffers these ports. The arcs
of scan_out[5] to scan_out[7] are 9 to 17 ps short. In mode shift the models and the block agree that only meas_tready,
rpt_tvalid and scan_out[7] have a clock-to-output path.

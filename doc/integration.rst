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
stage's database (VIEWS_ODB names another), and the GDS is the ECO stage's 6_final.gds. The views of run p11 were
built from its final database before the ECO stage, since the ECO's routing had not finished. Each view comes from an OpenROAD session of its own with one corner's Liberty loaded, so that no view
mixes the slow and fast corners.

========================= ===================================================================================
File                      Content
========================= ===================================================================================
pyxis_bt.v                netlist of the final database without filler, decap and tap cells
pyxis_bt.func.sdc         constraints of mode func with propagated clocks and port delays as numbers
pyxis_bt.shift.sdc        constraints of mode shift, written the same way
pyxis_bt.slow.spef        parasitics extracted by OpenRCX with the kit's rules
pyxis_bt.fast.spef        the same extraction, run in the fast corner's session
pyxis_bt.lef              abstract with signal pins on M4, M5 and M6, supply pins on M7, and M1 to M7 obstructed
pyxis_bt.func.slow.lib    timing model of mode func at SS, 0.63 V, 100 C
pyxis_bt.func.fast.lib    timing model of mode func at FF, 0.77 V, 25 C
========================= ===================================================================================

The kit has one set of extraction rules, so the two SPEF files are identical and the corners differ only in the
Liberty read with them.

In the SDC files every port delay counts from the clock port. The mode constraints measure a budget from the clock
arrival at a register near the mean of the tree. The written value adds that arrival to an input delay and subtracts
it from an output delay, with the late arrival for -max and the early one for -min. These arrivals are those of the
slow corner, so a fast-corner analysis with these files is optimistic for hold at the inputs and pessimistic at the
outputs.

The timing models leave the input drivers out, because write_timing_model would add the clock port's driver to every
arc. The top level applies its own drivers. The models carry the delay of each clock tree as minimum and maximum
clock tree paths. The bounds on the clock crossings lie inside the block and do not appear in them. The models rest
on the typical-only fakeram views derated by 10%, so they are estimates.

The lef target fails when any pin or obstruction of the abstract lies above M7.

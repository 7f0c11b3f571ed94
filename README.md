# Pyxis-BT

Pyxis-BT is the per-user beam tracker of an mmWave base-station baseband. For every user of a sweep it takes the
responses of four beam pairs on a 64-bit AXI4-Stream input, turns each pair into an angle, runs a two-state (angle, rate)
Kalman filter per axis, and sends angle, rate and the predicted beam index on a 64-bit AXI4-Stream output on a second
clock. It is one flat block with 14 SRAM macros on ASAP7 with the stack cut to M1 to M7, aimed at 800 MHz in the SS
corner (0.63 V, 100 C).

![Routed block, run p25](runs/p25_layout.png)

Routed block of run p25 after its ECO stage (make picture on its final database). Run p26, whose layout release 2.1
hands over, has the same placement and clock trees up to its ECO stage, and its own picture was not made.
Measurement buffers along the north edge, calibration stores south-west, track stores south-east, standard-cell
density in blue, the clock trees in red and orange, the pins on the west, east and south edges. The M5 to M7 power
mesh is left out.

Release 1.3 is commit 602fd9a (doc/release.rst). It is release 1.2 with ECO beam_edge (specification, ECO
beam_edge): the report word's beam index held at the codebook's edges, made as a 17-cell patch on release 1.2's
routed database, with its own sign-off level (signoff/pyxis_bt_beam_edge.toml). `make signoff` in a clean checkout of
it with build/ empty (run p19, 3 h at 11 threads) builds both levels and ends **SIGNOFF PASS** at each (30 checks pass
at pyxis_bt, 31 at pyxis_bt_beam_edge, none open, signoff/pending empty, the record compared at both), every script of
the project's own passes at both, and `signoff run --release` on the same build passes at both. Both final databases
and all committed views came out as in runs p16 and p18.

Release 1.2 (commit 2c8a33a, run p16) was signed off the same way at the base level, and release 1.1 (commit
6b859ca) from a build made at an earlier commit. Release 1.0 (commit 20346b9, run p13) was not signed off: it missed hold on one path by 4.95 ps.

Release 1.3.1 is commit df9fa9c (run p20). It is release 1.3 with the shift-mode timing models mended at both
levels, which up to release 1.3 lacked the arcs of the registers behind clock gates (scan_in, scan_out, rpt_tdata
and rpt_tlast) and part of the clocks' tree latency. Its `make signoff` from a clean checkout ends SIGNOFF PASS at
both levels with every own script passing, and `signoff run --release` passes at both.

Commit 8b4f103 folded ECO beam_edge into the main line. rtl/, the model, the testbench and the cases now carry
release 1.3's beam index (see RTL freeze below), and the ECO level has left make, CI and sign-off, so releases 1.3
and 1.3.1 are rebuilt from their own commits. The ECO's make file, patches and scripts stay in eco/beam_edge, and
scripts/eco_region_boxes.tcl and scripts/eco_region_picture.py draw its region (make beam-edge-picture). They run at
commit 602fd9a, whose Makefile includes eco/beam_edge/beam_edge.mk and whose signoff/ holds the level's
configuration, and nothing in today's make or CI reads them.

Release 2.0 is commit e8ba55f (doc/release.rst), a power recovery at release 1.3's function, speed, pins and
outline. Each SRAM wrapper clocks its macro through a gate of its own, the clock tree's buffers are sized for their
loads, u_ingest's counters sit behind gates and the engine loop's stages share one gate (specification, Power).
`make signoff FLOW_CORES=11` in a clean checkout of it with build/ empty (run p22, runs/p22_release.rst, 4 h 1 min
beside a 4-thread trial) ends **SIGNOFF PASS** with the record compared, 30 checks pass, every own script passes, and
`signoff run --release` on the same build passes. It draws 33.2 mW on the workload against release 1.3.1's
63.6 mW, with 4.4 mW in the clock network against 10.2 mW, and holds +8.44 ps of hold at FF against the goal of
+6 ps. Three measurement buffers still lead their enable registers by -5.1 to +1.2 ps at FF, where the plan asks for
release 1.3.1's 15.6 ps, and three attempts to mend it missed (Open). Its static drop was taken at those 33.2 mW,
with each memory at its draw on the workload rather than at the full-activity draw that the drop budget assumes.

Release 2.1 repairs four faults of release 2.0's function, each shown by a bench run that fails on release 2.0's RTL
(doc/verification.rst): the ingest reads the sweep beat count in sweep packets only (interface description,
Configuration packet), the engine's gain takes 2^16 - 1 - f as its reciprocal just above a power of two, so that an
acquisition lands on the measurement within the angle noise (specification, Reciprocal table), the measurement
buffers hold the writes that meet the engine's reads in a queue of six, so that the ingest keeps one beat a cycle
while both work in one bank (specification, Engine read against ingest write), and a track that coasts to age 255
starts again from rate 0 and the default covariance, so that a user who has moved beyond the gate is held again
(specification, Kalman engine). Its RTL is frozen at commit 0818af0,
and it keeps release 2.0's outline, pins, bumps and constraints. Synthesis keeps the RTL's state encodings, and the
ECO stage brings the core_clk port registers toward their mean (specification, Clock trees). The locked limits now
charge each memory at least its full-activity draw for the static drop, and the power goal is restated on that basis
(Targets below).

Release 2.1 is signed off by run p27 (below), whose views and record equal those committed. The views in views/ come from run p26 (runs/p26_release.rst): the flow at commit 8bb1df4,
the ECO stage at 3f32488, and the timing models in views/ and the record in runs/signoff.csv from commit 218b043.
Sign-off of that final database within the run failed rebuilt alone, on the models that views/ then held, and every
own script passed. `signoff run signoff/pyxis_bt.toml --release` on 218b043 in the same build ends **SIGNOFF PASS**
(29 checks pass, the record compared). `make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record` in a clean checkout of fbd6063 with build/ empty (run p27,
runs/p27_release.rst, 6 h 47 min on a 2.0 GHz machine) ends **SIGNOFF PASS** (29 checks pass, lock compared, record
not applicable under --record, runs/signoff.csv written unchanged), every own script passes, and rebuilt found the
committed views equal. `signoff run --release` was not run on p27's build.

## Targets and results

Release 2.0's column is its release run p22 (runs/p22_release.rst), whose figures equal those of p21b, the ECO stage
run again on p21's routed database (runs/p21_power.rst). Release 2.1's column is run p26 (runs/p26_release.rst),
whose layout is handed over, and names run p25 (runs/p25_release.rst) where a figure was not read on p26. Release
2.1 is signed off by run p27 (last row). Release 1.3.1's figures are in doc/release.rst. Power figures rest on the fakeram
views and the limits' added macro power, so they are estimates.

| Target | Goal | Release 2.0 (p22; p21 where named) | Release 2.1 (p26; p25 where named) |
| --- | --- | --- | --- |
| Power on the workload | at most 46.0 mW; since release 2.1 sign-off's power_mw less the 30.128 mW that the limits add to the memories | 33.2 mW | 33.7 mW (power_mw 63.8 mW) |
| Clock network power | at most 8.2 mW | 4.4 mW | 4.3 mW |
| Memories' power | none set | 13.6 mW | 13.6 mW on the workload, charged 43.7 mW for the drop |
| Throughput | 256 users in 1,024 core_clk cycles | 1,024 (bench_sweep_cycles) | 1,024 |
| core_clk | 800 MHz at SS | met, +21.2 ps (func, SS, extracted); TT +340.2 ps, FF +473.4 ps | met, +16.2 ps; TT +357.3 ps, FF +465.5 ps |
| sched_clk | 533 MHz at SS | met (core_clk holds the worst path) | met |
| Scan shift | 100 MHz | met, +4,491.6 ps (shift, SS) | met, +4,544.2 ps |
| Hold | met in every mode and corner; at least +6 ps at FF | +23.6 ps SS, +14.3 ps TT, +8.44 ps FF, the same in both modes (p21: +1.55 ps at FF) | +18.9 ps SS, +13.0 ps TT, +8.48 ps FF, the same in both modes |
| Hold cells | none set | 1,441 (p21: 1,420) | 1,483 on p25's final database (make hold-cells), 1 of them at a macro input |
| Macro lead over input registers at FF | at least release 1.3.1's 15.6 ps | **-5.1 ps** least, 24.6 ps mean: missed after three attempts | **15.2 ps** least, 39.4 ps mean on p25 (make macro-clock-offset): 0.4 ps short |
| Clock-pin slew | 60 ps at TT (sign-off, registers); met at SS too | 39.9 ps at TT, 48.1 ps at SS (p21: 104.2 ps at SS at one gate's pin) | 43.3 ps at TT, 49.8 ps at SS |
| Data slew and ports | 320 ps; a buffer on every port | 273 ps at SS; every port buffered | met (sign-off's electrical check); every port buffered |
| Port register skew | 62.5 ps (core_clk), 93.8 ps (sched_clk) | 34.9 ps, 26.9 ps | 39.9 ps at SS (core_clk; TT 29.5 ps, FF 25.2 ps), 56.2 ps |
| Synthesised cells | at most 100,000 (limits' ceiling) | 79,872 (signoff size) | 82,189 |
| Placed instances | about 50,000 planned | 82,197 placed cells | 86,564 |
| Outline | frozen at RTL freeze, die at most 40,580 um2 | die 245.579 x 165.24 um (40,579.5 um2), core 241.218 x 160.92 um; abstract equal to release 1.3.1's byte for byte | the same; abstract equal to release 2.0's byte for byte |
| Utilisation | 56% at floorplan | 56.0% at floorplan, 60.4% in the final database | 56.9%, 61.8% (p25) |
| SLVT share | at most 25% of instances | 0.79% (649 of 82,197 instances) | 2.59% (2,240 of 86,597, p25) |
| Scan | eight chains, balanced | 1,689, 1,689 and six of 1,688 flops; chain flush passes | seven of 1,747 flops and one of 1,746; chain flush passes |
| Static IR drop | 3% per rail, each memory at its full-activity draw | VDD 0.72%, VSS 0.85% at 33.2 mW, the memories at their workload draw of 13.6 mW (not the required basis) | VDD 0.87% (6.11 mV), VSS 0.79% (5.54 mV, at ECO stage 31760be) at 63.8 mW, each memory at its full-activity draw |
| DRC and routing | clean | 0 router violations (sign-off's checker), 0 DRC beyond the stock markers | the same |
| Function sign-off | bench, coverage, mutants, gatesim, equiv, rtl | pass; lines and branches 100% | bench, coverage, mutants, gatesim, equiv and rtl pass; lines and branches 100% |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, record compared; `--release` SIGNOFF PASS | clean `make signoff` of fbd6063 (p27): **SIGNOFF PASS**, 29 pass, every own script passes, `--release` not run on it; sign-off within p26 failed rebuilt alone (the models then committed were p25's), 27 pass; `--release` on 218b043 in p26's build: SIGNOFF PASS, 29 pass |

## Build and test

The project needs `signoff` (the sign-off command on PATH), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), and Python 3 with
pytest. The asap7 platform comes from the installed flow; `make platform` builds the seven-metal copy under build/.

The test command, which CI runs first:

    make test

It runs the model's tests, checks that the committed vector cases match their generator, runs
`signoff run signoff/pyxis_bt.toml --only lock,design,bench,coverage,mutants`, and runs the project's own checks
(removal-only platform, the GDS layer check's self-test, the four-state reset check). `make ci` adds the flow through
global placement with its checks in modes func and shift, the shift check's fault case, `signoff run --early` on the
placed database in both modes and the floorplan check's fault cases. That is what .ci/run calls. From a clean
checkout of commit 1a3234a with an empty HOME and 8 threads it took 1,078 s, with the machine otherwise idle, and
at commit 4bcf7a5 1,353 s.
At commit dd9684a, with 4 threads and an ECO stage of 11 threads beside it, it took 1,681 s. At commit 5e4ddc5, with the ECO level's
checks and 8 threads on an idle machine, it took 841 s. At commit 3475b96, with 4 threads beside a flow run of 11
threads, it took 2,117 s. At commit af8b43a, with 4 threads beside a flow run of 11 threads, it took 1,094 s. At commit 07a3c5d, likewise, it
took 1,322 s. The
pending list, of misses that may stand open while work lands, is tb/pending, which is locked with the testbench.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | the flow to global placement, in build/flow |
| `make final` | the whole flow to 6_final.odb and 6_final.gds: scan chains, clock trees, routing, fill |
| `make eco` | the timing ECO on the routed database, as the flow variant eco (rerun only when its inputs change) |
| `make signoff` | the ECO stage, the committed views built again, `signoff run signoff/pyxis_bt.toml` in full, the project's own checks and the hand-off views and check |
| `make views` | hand-off views in build/views: GDS, netlist, SDC per mode, SPEF per corner, LEF abstract, Liberty for func and shift at SS, TT and FF, and the drop report |
| `make views-refresh` | copies the abstract and the six timing models into views/, where sign-off holds them to a fresh build |
| `make check-handoff`, `check-handoff-selftest` | the hand-off check of the views, and its run on three bad inputs |
| `make ci-place` | the CI checks on the placed database and the floorplan check |
| `make ci-place-faults` | the shift check on constraints that give scan_in no budget, which must fail |
| `make bench` | every bench run in Verilator, with a summary |
| `make count-cells` | cells by unit at synthesis |
| `make picture` | a layout picture (PICTURE_ODB names the database) |
| `make bumps` | signoff/bumps.toml, the bump feed points on M7 for the drop analysis |
| `make hold-cells` | hold cells of a tree-stage database by endpoint and endpoint class (HOLD_ODB names another database) |
| `make clock-tree-report` | tree cells by size, insertion delay, spread, the worst clock-pin slew and the slew at the tree cells' inputs (TREE_ODB, TREE_SPEF) |
| `make macro-clock-offset` | each macro's clock arrival against its input and read registers at FF (MACRO_ODB, MACRO_SPEF) |
| `make power-estimate` | power by group on the workload's activity from a sign-off activity file, at any stage (POWER_ODB, POWER_ACTIVITY) |
| `make check-clock-power`, `check-macro-clocks`, `check-clock-slew` | the own checks of the clock network's power, the macro clock gates and the clock-pin slew at SS; each has a `-selftest` |
| `make views-arcs` | the timing models of a fresh build against the committed ones, table by table |

The own checks of `make signoff` are the scan flush through every chain of the final netlist (tests/scan_flush), the
four-state reset check, the SLVT share against 25% of instances, the floorplan check (frozen outline, utilisation,
keep-outs, pin sides, macro orientation, chains, routing layers) on the final database, the removal-only platform
check, the check that the GDS holds no shape on M8, M9, V7, V8 or V9, the hand-off check (pins by edge and layer,
pins against ports, and each port's arcs in the timing models within 2 ps of the block's own timing), the clock
network's power in sign-off's report against 8.2 mW, the macro clock check (every macro clock pin driven by a gate of
its own, enabled by the wrapper's registered request) and the clock-pin slew of the final database at SS with its
routed parasitics against 60 ps, each with its self-test. The constraints set no slew limit on clock paths, and
sign-off judges the clock-pin slew at TT.

## Documents

The specification is doc/specification.rst, the ports and formats doc/interface.rst, the integration notes for the
top level doc/integration.rst, the design review's cases doc/design_review.rst, verification doc/verification.rst,
the reference model doc/model.rst, the size doc/size.rst and the release note doc/release.rst. runs/ holds the run
table and records. views/ holds the abstract and the six timing models (generated by make views, copied by
make views-refresh).

## RTL freeze

The RTL was frozen at commit 07f1217. The whole sign-offs of runs p11 to p14 asked for no RTL change: their misses
are hold, clock and data slew, port buffers and static drop, which the flow and the ECO stage answer. After freeze an
RTL change needs a reason from a report, a review or a failing test. Commit 8b4f103 changed the RTL after the freeze,
when it folded in ECO beam_edge, and its reason is the beam index of release 1.3's specification. Release 2.0's
power changes (the macro gates, u_ingest's gates and the engine loop's single gate, each with its reason in the
specification's power section and in runs/t21_clock_trees.rst) came at commit b6bd6e7, and the RTL is frozen again
there, before release 2.0's first full run p21. Release 2.1's repairs (commits 336349e, 03da46b, 9d5ff55 and
0818af0, each with a failing bench run as its reason) and the queue's depth of six (7a36d4f, since eight raised the
floorplan utilisation to 57.2%) unfroze it once more, and it is frozen again at 0818af0.

The outline at freeze is the floorplan of run p11: die 245.579 x 165.24 um (40,579.5 um2), core 241.218 x 160.92 um
(38,816.8 um2, 1.50:1) inside a 2.16 um margin, at 56.0% utilisation at the floorplan. Release 2.1's RTL gives
56.9% in the same outline (run p23). The flow sets it as DIE_AREA
and CORE_AREA, and the floorplan check holds the settings and the database to it.

## Open

* `signoff run signoff/pyxis_bt.toml --release` was not run on run p27's build, which signed release 2.1 off; it
  passed on 218b043 in p26's build. The README's figures and documents give p26's layout, which p27 repeated in
  its stage figures; p27's own figures were not read into them.
* Synthesis keeps the RTL's state encodings (-nofsm), and sign-off lists u_combiner.reciprocal_c14 as retimed, since
  synthesis ties off its bit 15. Why release 2.0 passed rtl with a one-hot packet mode register was not found.
* The input paths now keep a 15 ps hold margin in the flow (constraints/flow.sdc), because sign-off picks the port
  budgets' reference register for each corner from its own extraction, and the flow's sessions load two corners. The
  margin rests on two measurements of how much better the flow's session reads the inputs than sign-off's way does:
  7 ps on p13 (runs/p14_port_hold.rst) and up to 10.0 ps on p16 (runs/p16_release.rst), both at SS.
* Release 1.3.1 had 3,051 hold cells, most on direct hops between engine-loop stages behind separate clock gates
  (runs/p16_hold_cells.rst). Release 2.0 puts the loop's stages under one gate, and release 2.0 ends with 1,441 hold
  cells, 89 of them at macro inputs where release 1.3.1 had 1. Its register skew is 159 ps.
* Release 2.0's macro gates follow the sized tree up to a trunk where their macro's lead is short. Measurement
  buffers 4 to 6, whose gates share a copied trunk driver at the north edge, lead their enable registers by -5.1 to
  +1.2 ps at FF (release 2.0), where the plan asks for release 1.3.1's 15.6 ps. Release 2.1 (run p25) reaches
  15.2 ps at its least, 0.4 ps short (make macro-clock-offset on its final database with sign-off's FF parasitics). Three attempts missed it (trials
  t22a to t22c, runs/p22_release.rst): the best, t22b, reached +7.1 ps once routed but put 216 hold cells at the
  macro inputs against 41. A lead of 15.6 ps at the north edge needs a tree built for it. The locked pending list
  holds only the row `*`, so this miss is listed here and not there.
* The slew at the clock tree cells' inputs is reported by make clock-tree-report and not judged: 69 of 2,054 read
  over 60 ps at SS on release 2.0's database, the worst 162.4 ps where an ICGx1 input gate drives its tree's root
  buffer over 52 um (release 1.3.1: 297 of 2,274, worst 140.1 ps).
* The flow repairs against constraints/flow.sdc, mode func with scan_en free and the crossings' shift-mode hold. It
  has no repair in mode shift itself.
* Worst hold at FF is +3.8 ps in release 1.3.1 (+3.6 ps on release 1.2's database), +1.55 ps in run p21 and
  +8.44 ps in release 2.0, which is held to +6 ps. The sign-off command's notes report hold inside a block reading 4 to 6 ps worse in
  flat timing of its top level. No flat timing with a top level was
  run here (doc/integration.rst, Hold inside the block at the top level).
* The RTL's own assertions assume that the reset has acted and can fire from a random start before it (doc/verification.rst).

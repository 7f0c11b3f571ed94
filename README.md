# Pyxis-BT

Pyxis-BT is the per-user beam tracker of an mmWave base-station baseband. For every user of a sweep it takes the
responses of four beam pairs on a 64-bit AXI4-Stream input, turns each pair into an angle, runs a two-state (angle, rate)
Kalman filter per axis, and sends angle, rate and the predicted beam index on a 64-bit AXI4-Stream output on a second
clock. It is one flat block with 14 SRAM macros on ASAP7 with the stack cut to M1 to M7, aimed at 800 MHz in the SS
corner (0.63 V, 100 C).

![Routed block, run p13](runs/p13_layout.png)

Routed block of run p13 after its ECO stage (scripts/layout_picture.py on its final database): measurement buffers
along the north edge, calibration stores south-west, track stores south-east, standard-cell density in blue, the
clock trees in red and orange, the pins on the west, east and south edges. The M5 to M7 power mesh is left out.

**The block is not signed off.** Release 1.0 is commit 20346b9 (doc/release.rst). Its run, p13, is `make signoff`
in a clean checkout of commit d1f8a6a, brought to e66cad3 (which changes only the ECO script) before its ECO stage,
and `make signoff` again on 20346b9 in the same checkout once the ECO stage's views were committed. The block and its
ECO stage routed clean. Sign-off of the ECO stage's database ends SIGNOFF OPEN: 28 checks pass, and slack is open on a
single hold path from scan_in[4], 4.95 ps at SS (2.15 ps at TT, 2.35 ps at FF), which stands in signoff/pending.
Every script of the project's own passes, the hand-off check included.
`signoff run signoff/pyxis_bt.toml --release` on the same build then ends SIGNOFF FAIL on slack alone, since
the release bars leave nothing open; its other 29 checks pass, the record check among them.

The RTL is frozen at commit 07f1217 (see RTL freeze below).

## Targets and results

All figures are from `signoff run --record` in `make signoff` of run p13 on commit 20346b9, on the ECO stage's
database (runs/p13_release.rst, runs/signoff.csv), unless a row says otherwise.

| Target | Goal | Result |
| --- | --- | --- |
| Throughput | 256 users in 1,024 core_clk cycles | 1,024 (bench_sweep_cycles) |
| core_clk | 800 MHz at SS | met, +21.1 ps (func, SS, extracted); TT +354.3 ps, FF +443.5 ps |
| sched_clk | 533 MHz at SS | met (core_clk holds the worst path) |
| Scan shift | 100 MHz | met, +4,434.4 ps (shift, SS) |
| Hold | met in every mode and corner | one path from scan_in[4] misses: -4.95 ps SS, -2.15 ps TT, -2.35 ps FF, in both modes; open |
| Clock-pin slew | 60 ps at TT | 41.6 ps |
| Data slew and ports | 320 ps; a buffer on every port | 275.6 ps at SS; every port buffered |
| Port register skew | 62.5 ps (core_clk), 93.8 ps (sched_clk) | 24.4 ps, 15.4 ps |
| Synthesised cells | at most 100,000 (limits' ceiling) | 79,500 (signoff size) |
| Placed instances | about 50,000 planned | 84,017 placed cells |
| Outline | frozen at RTL freeze, die at most 40,580 um2 | die 245.579 x 165.24 um (40,579.5 um2), core 241.218 x 160.92 um |
| Utilisation | 56% at floorplan | 56.0% at floorplan, 62.3% in the final database |
| SLVT share | at most 25% of instances | 1.10% (923 of 84,017 instances, make signoff-own) |
| Scan | eight chains, balanced | 1,689, 1,689 and six of 1,688 flops, 13,506 in all |
| Static IR drop | 3% per rail | VDD 0.78% (5.47 mV), VSS 0.80% (5.60 mV) at 63.6 mW |
| Power | none set | 63.6 mW on the workload, 38.1 mW of it in the memories (estimate) |
| DRC and routing | clean | 0 router violations, 0 DRC beyond the stock markers |
| Function sign-off | bench, coverage, mutants, gatesim, equiv, rtl | pass; lines and branches 100% with two proved exclusions |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack (one hold path) in signoff/pending; 28 checks pass |

## Build and test

The project needs `signoff` (the sign-off command on PATH), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python module (`$PYTHON_EXE`), and Python 3 with
pytest. The asap7 platform comes from the installed flow; `make platform` builds the seven-metal copy under build/.

The test command, which CI runs first:

    make test

It runs the model's tests, checks that the committed vector cases match their generator, runs
`signoff run signoff/pyxis_bt.toml --only lock,design,bench,coverage,mutants`, and runs the project's own checks
(removal-only platform, the GDS layer check's self-test, the four-state reset check). `make ci` adds the flow through
global placement with its checks, `signoff run --early` on the placed database in both modes and the floorplan check's
fault cases. That is what .ci/run calls.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | the flow to global placement, in build/flow |
| `make final` | the whole flow to 6_final.odb and 6_final.gds: scan chains, clock trees, routing, fill |
| `make eco` | the timing ECO on the routed database, as the flow variant eco (rerun only when its inputs change) |
| `make signoff` | the ECO stage, the committed views built again, `signoff run signoff/pyxis_bt.toml` in full, then the project's own checks and the hand-off views and check |
| `make views` | hand-off views in build/views: GDS, netlist, SDC per mode, SPEF per corner, LEF abstract, Liberty for func and shift at SS, TT and FF, and the drop report |
| `make views-refresh` | copies the abstract and the six timing models into views/, where sign-off holds them to a fresh build |
| `make check-handoff`, `check-handoff-selftest` | the hand-off check of the views, and its run on two bad copies |
| `make ci-place` | the CI checks on the placed database and the floorplan check |
| `make bench` | every bench run in Verilator, with a summary |
| `make count-cells` | cells by unit at synthesis |
| `make picture` | a layout picture (PICTURE_ODB names the database) |
| `make bumps` | signoff/bumps.toml, the bump feed points on M7 for the drop analysis |

The own checks of `make signoff` are the scan flush through every chain of the final netlist (tests/scan_flush), the
four-state reset check, the SLVT share against 25% of instances, the floorplan check (frozen outline, utilisation,
keep-outs, pin sides, macro orientation, chains, routing layers) on the final database, the removal-only platform
check, the check that the GDS holds no shape on M8, M9, V7, V8 or V9, and the hand-off check (pins by edge and layer,
pins against ports, and each port's arcs in the timing models within 2 ps of the block's own timing), each with its
self-test. The constraints set no slew limit on clock paths, so no clock-pin slew check of the project's own is run,
and signoff judges clock slew.

## Documents

The specification is doc/specification.rst, the ports and formats doc/interface.rst, the integration notes for the
top level doc/integration.rst, the design review's cases doc/design_review.rst, verification doc/verification.rst,
the reference model doc/model.rst, the size doc/size.rst and the release note doc/release.rst. runs/ holds the run
table and records. views/ holds the abstract and the six timing models (generated by make views, copied by
make views-refresh).

## RTL freeze

The RTL is frozen at commit 07f1217, the last commit that changed rtl/. The whole sign-offs of runs p11, p12 and p13
asked for no RTL change: their misses are hold, clock and data slew, port buffers and static drop, which the flow and the
ECO stage answer. After freeze an RTL change needs a reason from a report, a review or a failing test.

The outline at freeze is the floorplan of run p11: die 245.579 x 165.24 um (40,579.5 um2), core 241.218 x 160.92 um
(38,816.8 um2, 1.50:1) inside a 2.16 um margin, at 56.0% utilisation at the floorplan. The flow sets it as DIE_AREA
and CORE_AREA, and the floorplan check holds the settings and the database to it.

## Open

* One hold path, scan_in[4] through its port buffer to u_engine.g_delay[15].slot[1] SI, misses by 4.95 ps at SS.
  The scan ports' input delays count from the register whose clock arrival is nearest the mean, and the flow's
  sessions (SS and FF loaded together) pick a different register from sign-off's (one corner at a time), whose early
  arrival at SS is 16.7 ps later. The flow and its ECO stage therefore timed this path at +13.2 ps and left it. The
  flow needs the same reference as sign-off, or a hold margin on paths from inputs that covers the difference.
* The hold cells fell from 3,218 in p12 to 3,026 in p13, and the skew between gated and ungated registers (131 ps)
  was not reduced.
* The abstract's obstructions stop at y 164.4 um, the top of the block's own shapes, and leave a 0.84 um strip along
  the north edge of the outline unobstructed.
* The flow's CI check judges unconstrained endpoints in mode func only. In mode shift OpenSTA passes no clock through a
  clock gate whose test enable is held at 1, so gated registers read as unconstrained there.
* The flow repairs against constraints/flow.sdc, mode func with scan_en free and the crossings' shift-mode hold. It
  has no repair in mode shift itself.
* A few small control counters in u_ingest load through enable logic rather than a clock gate.
* The RTL's own assertions assume that the reset has acted and can fire from a random start before it (doc/verification.rst).

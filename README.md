# Pyxis-BT

Pyxis-BT is the per-user beam tracker of an mmWave base-station baseband. For every user of a sweep it takes the
responses of four beam pairs on a 64-bit AXI4-Stream input, turns each pair into an angle, runs a two-state (angle, rate)
Kalman filter per axis, and sends angle, rate and the predicted beam index on a 64-bit AXI4-Stream output on a second
clock. It is one flat block with 14 SRAM macros on ASAP7 with the stack cut to M1 to M7, aimed at 800 MHz in the SS
corner (0.63 V, 100 C).

![Routed block, run p11](runs/p11_routed.png)

Routed block (run p11, M2 to M7 drawn from its GDS): measurement buffers along the north edge, calibration stores
south-west, track stores south-east, the power mesh of M5 to M7 over everything.

The block is not signed off. The flow runs from RTL to GDS (`make final`) and detailed routing ends clean. The whole
`signoff run` on the routed database of run p11 ends SIGNOFF OPEN: every check passes but slack (hold), clocks
(clock-pin slew), electrical (slew, unbuffered scan_out ports) and ir (static drop), which stand in signoff/pending with
their figures. The timing ECO stage that repairs the first three has not yet routed its changes incrementally.

The RTL is frozen at commit 07f1217 (see RTL freeze below).

## Targets and results

| Target | Goal | Result | Source |
| --- | --- | --- | --- |
| Throughput | 256 users in 1,024 core_clk cycles | 1,024 (bench_sweep_cycles) | `signoff run`, run p11 |
| core_clk | 800 MHz at SS | met, +23.0 ps (func, SS, extracted) | `signoff run`, run p11 |
| sched_clk | 533 MHz at SS | met (core_clk holds the worst path) | `signoff run`, run p11 |
| Hold | met in every mode and corner | func: +22.5 ps SS, +0.2 ps TT, -25.9 ps FF (24 FIFO SI pins); shift: -131.1 ps SS, -108.7 ps TT, -97.8 ps FF (read pointer synchroniser); open, for the ECO stage | `signoff run`, run p11 |
| Synthesised cells | at most 100,000 (limits' ceiling) | 79,514 (signoff size: 79,500) | run p11 |
| Placed instances | about 50,000 planned | 84,232 placed cells in the final database | `signoff run`, run p11 |
| Utilisation | 56% at floorplan | 56.0% at floorplan, 62.2% in the final database | runs p11 |
| Outline | about 1.5:1 | die 245.579 x 165.24 um, core 241.218 x 160.92 um (1.50:1) | run p11 |
| SLVT share | at most 25% of instances | 1.16% | `make signoff-own`, run p11 |
| Scan | eight chains, balanced | 1,689, 1,689 and six of 1,688 flops, 13,506 in all; flush passes on the final netlist | run p11 |
| Static IR drop | 3% per rail | VDD 3.37% (23.6 mV), VSS 4.41% (30.9 mV) at 94.8 mW; open | `signoff run`, run p11 |
| Power | none set | 94.8 mW on the workload, 70.0 mW of it in the memories | `signoff run`, run p11 |
| DRC and routing | clean | 0 router violations, 0 DRC beyond the stock markers | `signoff run`, run p11 |
| Function sign-off | lock, design, bench, coverage, mutants | pass; lines and branches 100% with two proved exclusions, mutants 29 of 30 and 19 of 20 | `signoff run`, run p11 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack, clocks, electrical and ir in signoff/pending | `signoff run --record`, run p11 |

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

The specification is doc/specification.rst, the ports and formats doc/interface.rst, the design review's cases
doc/design_review.rst, verification doc/verification.rst, the reference model doc/model.rst and the size
doc/size.rst. runs/ holds the run table and records.

## RTL freeze

The RTL is frozen at commit 07f1217, the last commit that changed rtl/. The whole sign-off of run p11 asked for no RTL
change: its misses are hold, clock and data slew and static drop, which the flow and the ECO stage answer. After freeze
an RTL change needs a reason from a report, a review or a failing test.

The outline at freeze is the floorplan of run p11: die 245.579 x 165.24 um (40,579.5 um2), core 241.218 x 160.92 um
(38,816.8 um2, 1.50:1) inside a 2.16 um margin, at 56.0% utilisation at the floorplan and 62.2% in the final
database. The flow still derives it from CORE_UTILIZATION = 56 and CORE_ASPECT_RATIO = 0.667, which give it for the
frozen netlist.

## Open

* Hold in both modes, clock-pin slew (145 ps at TT against 60 on 34 pins), data slew on 11 FIFO pins and buffers on
  scan_out[0] to scan_out[4] miss in run p11's final database. The ECO stage (flow/eco.tcl) repairs all of them in its
  own timing, but its detailed route has not yet got through: with extraction in the session it saw 941,475
  violations, and with the final report's SPEF it stops on a pin without an access point (DRT-1231) beside the new
  cells (runs/p11_routed.rst). No sign-off has run on an ECO result.
* Static IR drop is 3.37% on VDD and 4.41% on VSS against 3%, at 94.8 mW where the plan estimated about 60 mW. The
  drop grows with the distance from the bumps and peaks at the core's west and east edges. Denser bumps or wider
  M6 and M7 straps need a new grid and a new run.
* The clock tree puts the 156 clock gates and the ungated registers on separate trees. In run p11 the port registers
  sat within 51 ps of the mean arrival (limit 62.5 ps at core_clk), and the clock skew was 135 ps.
* The flow's CI check judges unconstrained endpoints in mode func only. In mode shift OpenSTA passes no clock through a
  clock gate whose test enable is held at 1, so gated registers read as unconstrained there.
* The flow repairs against constraints/flow.sdc, mode func with scan_en free and the crossings' shift-mode hold. It
  has no repair in mode shift itself, and the run p11 that made the current database read scan_en free but not yet the
  crossings' hold.
* A few small control counters in u_ingest load through enable logic rather than a clock gate.
* The RTL's own assertions assume that the reset has acted and can fire from a random start before it (doc/verification.rst).
* The hand-off views are built from run p11's final database before the ECO stage.

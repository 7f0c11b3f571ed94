# Pyxis-BT

Pyxis-BT is the per-user beam tracker of an mmWave base-station baseband. For every user of a sweep it takes the
responses of four beam pairs on a 64-bit AXI4-Stream input, turns each pair into an angle, runs a two-state (angle, rate)
Kalman filter per axis, and sends angle, rate and the predicted beam index on a 64-bit AXI4-Stream output on a second
clock. It is one flat block with 14 SRAM macros on ASAP7 with the stack cut to M1 to M7, aimed at 800 MHz in the SS
corner (0.63 V, 100 C).

![Block after global routing, run p10](runs/p10_global_route.png)

Block after global routing (run p10): measurement buffers along the north edge, calibration stores south-west, track
stores south-east, standard cells in blue. Detailed routing had not finished when this picture was made.

The block is not signed off. The flow now runs from RTL to GDS (`make final`), with eight scan chains stitched by
placement, the clock trees and a timing ECO stage, but no run of `signoff run` over the whole routed layout has passed.
What is open is listed below and, once a whole run has been made, in signoff/pending.

## Targets and results

| Target | Goal | Result | Source |
| --- | --- | --- | --- |
| Throughput | 256 users in 1,024 core_clk cycles | 1,024 (bench_sweep_cycles) | `make signoff-function`, commit 07f1217 |
| core_clk | 800 MHz at SS | met after repair at the clock tree (+0.08 ps) and at global routing (+0.01 ps) | runs p9, p10 |
| sched_clk | 533 MHz at SS | met | runs p9, p10 |
| Hold | met at SS and FF | -5.5 ps on one endpoint after the tree (p9), -115.6 ps (TNS -4.4 ns) after repair at global routing (p10), left to the ECO stage | runs p9, p10 |
| Synthesised cells | at most 100,000 (limits' ceiling) | 79,514 (signoff size: 79,500) | run p7 |
| Placed instances | about 50,000 planned | 76,681 placed, 82,891 after the tree (taps, fill and macros aside) | runs p7, p9 |
| Utilisation | 56% at floorplan | 56.0% at floorplan, 59% after placement | run p7 |
| Outline | about 1.5:1 | core 241.0 x 160.65 um | run p3 |
| SLVT share | at most 25% of instances | 0.54% after the tree | run p9 |
| Scan | eight chains, balanced | 1,689, 1,689 and six of 1,688 flops, 13,506 in all | runs p9, make ci |
| Static IR drop | 3% per rail | not measured | |
| Function sign-off | lock, design, bench, coverage, mutants | pass; lines and branches 100% with two proved exclusions, mutants 29 of 30 and 19 of 20 | `make signoff-function`, commit 07f1217 |
| Netlist checks | gatesim, equiv, rtl, structure, size | pass on the clock-tree netlist of p9 | `signoff run --only`, run p9 |
| Full sign-off | SIGNOFF PASS | not run on a routed layout; signoff/pending lists each open check | |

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
| `make -f flow/flow.mk eco` | the timing ECO on the routed database, as the flow variant eco |
| `make signoff` | `signoff run signoff/pyxis_bt.toml` in full, then the project's own checks on the final layout |
| `make views` | hand-off views in build/views: netlist, SDC per mode, SPEF and Liberty per corner, LEF abstract |
| `make ci-place` | the CI checks on the placed database and the floorplan check |
| `make bench` | every bench run in Verilator, with a summary |
| `make count-cells` | cells by unit at synthesis |
| `make picture` | a layout picture (PICTURE_ODB names the database) |
| `make bumps` | signoff/bumps.toml, the bump feed points on M7 for the drop analysis |

The own checks of `make signoff` are the scan flush through every chain of the final netlist (tests/scan_flush), the
four-state reset check, the SLVT share against 25% of instances, the floorplan check (utilisation, keep-outs, pin
sides, macro orientation, chains, routing layers) on the final database, the removal-only platform check, and the
check that the GDS holds no shape on M8, M9, V7, V8 or V9, each with its self-test. The constraints set no slew limit
on clock paths, so no clock-pin slew check of the project's own is run; signoff judges clock slew.

## Documents

The specification is doc/specification.rst, the ports and formats doc/interface.rst, the design review's cases
doc/design_review.rst, verification doc/verification.rst, the reference model doc/model.rst and the size
doc/size.rst. runs/ holds the run table and records.

## Open

* The whole sign-off on a routed layout. The first full pass (run p10, at commit 91466ea) had 6,856 routing violations
  after three iterations of detailed routing, most of them end-of-line keep-out on M2, and had not finished when this
  README was written. signoff/pending lists every check that waits for it.
* RTL freeze is not declared yet, because the whole sign-off has not run. The outline is the floorplan's: core
  241.0 x 160.65 um at 56% (38,817 um2, run p10).
* The clock tree puts the 154 clock gates and the 244 ungated registers on separate trees, and they arrive up to about
  120 ps apart. Hold repair covers it with delay cells (3,035 after the tree in p9).
* Static IR drop is estimated in the specification only, not measured.
* The flow's CI check judges unconstrained endpoints in mode func only. In mode shift OpenSTA passes no clock through a
  clock gate whose test enable is held at 1, so gated registers read as unconstrained there.
* The flow repairs in mode func only. The scan links are timed there too, since the scan flops' SI checks do not
  depend on scan_en, but mode shift itself gets no repair.
* A few small control counters in u_ingest load through enable logic rather than a clock gate.
* The RTL's own assertions assume that the reset has acted and can fire from a random start before it (doc/verification.rst).
* The hand-off views were tried on the trial clock-tree database with placement estimates only.
* The ECO stage (flow/eco.tcl) has not yet run on a routed database.

Design review
=============

The plan was reviewed against the requirements and the locked limits before design work, by working concrete cases
through it. A second reading of the plan added cases S1 to S5. Each row below gives the failing case, the fix that the
plan or the specification now carries, and the bench run or flow run that covers it. Bench runs are named by their
plusargs (test=NAME).

R1 to R9
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - A whole-bank release makes the first beat of sweep k+2 meet a bank that the engine still reads, and a registered
       meas_tready then loses one to three cycles a sweep (1,025 to 1,027 cycles for 256 users).
     - Banks are released group by group. On a same-macro conflict the engine's read goes first.
     - test=workload: bench_sweep_cycles at most 1,024 over ten back-to-back sweeps, meas_tready never low in steady
       state. Assertion in u_meas_buffers that no macro sees two accesses in a cycle.
   * - R2
     - high
     - A registered rpt_tready lets the source offer a word only every other sched cycle, 0.33 words per core cycle
       against 0.5 written, so groups wait for FIFO credit.
     - rpt_tready drives the output register's load enable and the FIFO read directly.
     - test=workload: assertion that rpt_tvalid stays high every sched cycle while words wait with the sink ready.
   * - R3
     - high
     - Nine or ten products lengthen the covariance loop to 18 or 20 slots. Six or seven halve the issue rate.
     - MULTIPLIER_COUNT = 8, reciprocal by table.
     - Loop budget in the specification. Engine assertion that pairs 1 and 3 take the loop output of pairs 0 and 2.
       Cell count at the first synthesis in doc/size.rst.
   * - R4
     - medium
     - User, axis, angle, rate and age at their stored widths need 65 bits before the beam index.
     - Report word of user 8, axis 1, gate 1, age 6, beam 8, rate 16, angle 24 bits.
     - The model and every bench run check every field of every word.
   * - R5
     - high
     - A core reset alone with the sink stalled and the FIFO full drops rpt_tvalid without a handshake and loses
       finished words, and a reset write pointer can cross as a mixed Gray value.
     - The FIFO, its write side and the report side are reset by sched_rst_n only. A closing word ends a cut sweep.
     - test=core_reset: sink stalled with the FIFO full at the reset, every word drains unchanged, the closing word
       follows. test=reset_min: resets in each cycle of a pointer transfer.
   * - R6
     - high
     - Synchronous resets let a registered meas_tready complete a transfer after the reset falls, and banks behind a
       clock gate never see the reset.
     - Both resets are synchronised for assertion and release. The early reset, taken after the synchroniser's
       second flop, stops meas_tready and rpt_tvalid a cycle before the domain resets. Clock gates open during reset.
     - Bench assertion that no transfer completes in reset, at every phase. Four-state Icarus run (no control output
       unknown after reset). gatesim from random starts.
   * - R7
     - high
     - The limits gave drivers, loads and budgets to the functional streams only, so the SDC failed in both modes.
     - The limits give every port a driver and load in every mode, and every port a 4 ns budget in shift.
     - `signoff run --early` on the placed database in both modes, in CI.
   * - R8
     - medium
     - A core reset in mid-sweep with the source going on writes the rest of the sweep as users 0 onward.
     - After a core reset the ingest discards up to and including the next tlast if a packet was open.
     - test=core_reset: reset in mid-sweep and in mid configuration packet, the rest is discarded and the next
       packet is taken whole.
   * - R9
     - high
     - The FIFO's storage words reach the sched_clk read register through the read mux. Unbounded, the timer takes
       the closest edges of the two clocks.
     - Storage to read register bounded by set_max_delay 1.25 ns -ignore_clock_latency with set_false_path -hold, and
       listed as a qualified crossing.
     - signoff crossings and constrained in the first full pass, `signoff run --early` in CI.

S1 to S5
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - A core reset that asserts asynchronously a few picoseconds before a core_clk edge changes the FIFO write
       enable inside its setup window, while the write side keeps running. Pointer bits and entry gates can disagree,
       and the fault outlives the reset.
     - Both resets assert through their synchroniser, on a clock edge. meas_tready and rpt_tvalid fall through the
       early stage, and FIFO writes stop at an edge. The minimum lengths include these cycles.
     - Specification, Resets. test=core_reset and test=reset_min with the reset at every phase of core_clk.
   * - S2
     - high
     - The first complete packet after every core reset was discarded, even with no packet open. The calibration
       packet that usually comes first was lost without a sign.
     - The ingest keeps a packet-open record that only a reset of both domains clears, and discards only the rest of
       an open packet.
     - test=core_reset: reset between packets, the first beat is taken in the first ready cycle and every word of
       the next packets is exact.
   * - S3
     - high
     - A report reset alone cut a sweep's packet at the sink and joined it to the next sweep.
     - After every report reset the report side sends a closing word before any report.
     - test=sched_reset: the closing word follows the cut, then a whole sweep.
   * - S4
     - high
     - With group release, a one-user sweep could close into a bank whose earlier 256-user sweep was still being read,
       overwriting its length and busy flag.
     - The last beat of a sweep is accepted only when the engine has finished the earlier sweep in that bank.
     - Case short (256, 1, 1 and 256 users) in test=short, every word checked.
   * - S5
     - medium
     - The closing word after a core reset had no reserved FIFO entry and no distinct code.
     - The closing word waits for a free entry and counts against the group credit. It is an azimuth word with tlast,
       which a complete sweep never produces.
     - test=core_reset with the FIFO full and the sink stalled at the reset.

E1 to E6, ECO beam_edge
-----------------------

The ECO beam_edge was reviewed before its run against the requirements, the specification and its section on the
ECO, by working concrete cases through the patches. A SAT proof of the patch against the patched RTL's limit over
all 48 bits of angle and rate found the derivation table and the gate-level patch right, and the inverting register
outputs taken with the right polarity. The rows are the faults found in the tests and documents.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - medium
     - No vector case had a word with angle and rate of opposite signs and the unlimited index at 128 (angle 127.75
       beams, rate -0.25 beams, sum exactly 128 x 2^16, field 8'h7f). A patch without its mixed-sign term gives 8'h80
       there and passed every case.
     - Case beam_edge reaches index 128 and -128 with opposite signs, for either sign of the angle, as kinds of their
       own with generator asserts. The patch netlist is proven against the RTL limit.
     - test=beam_edge (fails on both faulty limits, doc/verification.rst). Release 1.3's SAT proof of the patch
       netlist against the RTL limit and its self-test, in CI.
   * - E2
     - medium
     - The patched model's unit tests and the patched case check ran nowhere, so a patched model that rounds half a
       beam down left CI passing.
     - make beam-edge-model-test runs both in the patched copy, in CI.
     - Release 1.3's CI ran both on a copy of the model that rounds half a beam down, and both failed.
   * - E3
     - low
     - The [frozen] reason named removed cells of the old cone, which the patch keeps. A removed cell would fail the
       placement keep.
     - The frozen check does not count fill and decap cells as placed cells and fails an except entry that matches no
       change, so the list is empty and a comment gives the reason. Goals of no removed, moved or resized cell.
     - signoff run of pyxis_bt_beam_edge, checks frozen and goals.
   * - E4
     - low
     - The specification said that the patched synthesis keeps every register name. It names 45 S15 registers
       report_word, where release 1.2's netlist has writeback_context and writeback_user.
     - Specification corrected. The database keeps release 1.2's names.
     - signoff run of pyxis_bt_beam_edge, check equiv.
   * - E5
     - low
     - Verification said that only the unit tests reach the unlimited index's far range. Case extremes reaches 256
       and -256 (79 words each).
     - doc/verification.rst corrected.
     - test=extremes at the ECO level.
   * - E6
     - low
     - The patch's comment said that angle bit 22 is set whenever the sum wraps twice. At angle = rate = -2^23 it
       wraps twice and bit 22 is 0.
     - Comment corrected.
     - Release 1.3's SAT proof of the patch netlist (the logic).

P1 to P3 and Q1 to Q2, release 2.0
----------------------------------

The power recovery of release 2.0 was reviewed twice. Rows P1 to P3 come from a review of the plan against the
requirements and release 1.3.1 before design work. Rows Q1 and Q2 come from a second review of the RTL changes, the
flow's handling of the macro gates and the power section of the specification, by a reviewer who had no part in them.
That review also ran the testbench and a differential bench of release 1.3.1's RTL beside the new RTL over the seven
cases, six seeds and five settings of source gaps, sink backpressure and resets (210 runs), and compared every port,
the ingest state, the engine's write-backs and report words, every wrapper's request, address and data, and the macro
clock edges cycle by cycle. It found no difference.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - A gate in the wrapper's RTL alone: the flow cuts each macro's clock pin off before the tree and joins it
       through a BUFx12f to the ungated net ahead of the wrapper's input gate, so all 14 macros are clocked every
       cycle again and the memories stay at 38.1 mW. An ICGx1 driving the 25 fF pin gives an edge of over 200 ps.
     - The flow joins each macro's pin to the output of its own gate, swapped to ICGx8DC and placed beside the pin.
     - make check-macro-clocks on the final netlist (fails on release 1.3.1's, all 14 macros), equivalence, clock-pin
       slew, the power report's memory figure; run p21.
   * - P2
     - medium
     - The gate delays the macro's edge, and balanced with its input registers each of the 1,164 macro inputs needs
       a delay cell. Fed from the same leaf as the input gate, as the BUFx12f was, the macro's edge came 7 ps nearer
       its input registers on average than in release 1.3.1 at the tree stage, and 398 macro inputs took a hold cell.
     - The gate takes its clock from the net ahead of the leaf buffer that clocks the input gate.
     - make macro-clock-offset at FF before (release 1.3.1: input registers at least 15.6 ps after the macro at
       sign-off) and after; hold cells at macro inputs by make hold-cells; runs p21 and p22 and trials t22a to
       t22c. Not met: release 2.0 leads by -5.1 ps at least (measurement buffers 4 to 6 against their enable
       registers), with 89 hold cells at the macro inputs; three attempts missed (runs/p22_release.rst).
   * - P3
     - medium
     - Sharing more of the tree between loop stages (trial t16a) gave more hold cells, and the +6 ps target adds
       about 2.4 ps to every hop repaired to its margin.
     - The sixteen engine-loop stages load under one gate (u_loop_gate), which cut the tree stage's hold cells from
       2,574 to 1,643 on the same flow. The cost of the +6 ps target is stated in the specification.
     - Hold cells by endpoint class at the tree stage and after the ECO stage; sign-off hold at FF in both modes;
       run p21.
   * - Q1
     - low
     - The power section counted the endpoints below 8 ps in release 1.3.1's sign-off at FF (41) as the cost of the
       hold target, but the ECO stage now repairs to 9 ps, and 63 more endpoints lie between 8 and 9 ps.
     - The cost is stated as about 100 endpoints.
     - make hold-cells on the ECO stage's database of run p21.
   * - Q2
     - low
     - The specification's section on clock trees still described the BUFx12f on the ungated net, and its section
       on scan and clock gating still gave every loop stage a gate of its own.
     - Both sections describe release 2.0's gates.
     - None needed beyond the text.

V1 to V4, release 2.1
---------------------

The three repairs of release 2.1 (ingest beat count, acquisition gain, measurement-buffer writes) were reviewed after
their RTL was written, by a reviewer who had no part in them and read the requirements, the specification, the
interface description and the changed RTL. The reviewer worked cases through the queue of deferred writes with a
monitor bench beside the project's, which flagged any engine read of a user whose write was still queued and any two
writes of one address landing out of stream order, over 96 streams of random whole-group and partial sweep sizes,
source gaps and sink stalls. That bench is not part of the project. On the final RTL (queue of six) the same 96
streams gave no stale read and no write out of order, and lost the same cycles as the queue of eight.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - V1
     - high
     - A sweep cut inside a user writes that user's first beats, and the next sweep writes the same addresses again.
       With the first form of the queue, the later beat went directly to its macro while the earlier one still
       waited in the queue, which then overwrote it, so the engine read the cut packet's value.
     - A write to an address that the queue holds goes into the queue behind it (specification, Engine read against
       ingest write; interface description, Collisions).
     - test=repairs, its write_order part: fails on a queue without the address check (word 1277).
   * - V2
     - medium
     - Sizes that change in three steps, such as 256, 16, 16 users, lose hundreds to thousands of cycles a period:
       the second short sweep's last beat waits for the long sweep two before it, which the engine is still reading.
       This follows from two banks and is not a queue fault.
     - No RTL change. Flow control states the rule and the figure for sizes that alternate between two values.
     - test=alternating (two-value patterns, at most four cycles lost a sweep). The three-step patterns ran only on
       the reviewer's bench.
   * - V3
     - low
     - The reference model's table-size study described the reciprocal before the gain repair.
     - The study was run again with the repaired gain, and a section gives the gain's error near a power of two.
     - model/study_reciprocal.py and its --gain study (reference model, Table size and Gain near a power of two).
   * - V4
     - low
     - The specification put every acquisition's S below 1 + 2^-8 times a power of two. From R = 2^15 on,
       2^23 + R reaches that bound, and the table's error of up to 2^-9 applies.
     - The specification's Reciprocal table section states the range for R below 2^15.
     - None beyond the text; tests/test_model.py checks acquisitions at the default R.

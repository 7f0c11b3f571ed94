Verification
============

The block is verified against the reference model (model/pyxis_bt_model.py) by a self-checking top-level testbench,
tb/pyxis_bt_tb.sv, written from the specification and the interface description. The model writes the stimulus and
the expected report words of each vector case under tests/cases. The bench drives the ports only, compares every report
word with the expected list, and checks the port rules with assertions. Sign-off runs the bench on the RTL and, once the
layout exists, on the synthesised and the final netlists.

Bench runs
----------

Each of the twelve runs is one plusargs entry of design.json. Together they take about 10 s of Verilator simulation.

===================== ===================================================================================================
Run                   What it checks
===================== ===================================================================================================
workload              Case workload, source always valid and sink always ready. Every word. Prints
                      ``FIGURE sweep_cycles N``, the largest interval between the first beats of successive 256-user
                      sweeps from the third sweep on. meas_tready never low in steady state. Each group's 16 words of
                      one axis leave in 16 consecutive sched_clk cycles.
config                Case config with random source gaps and sink stalls. Every word.
malformed             Case malformed, likewise.
short                 Case short (1 to 256 users, and 256, 1, 1, 256), likewise.
extremes              Case extremes (zero and full-scale responses, S = 0, R = 0, gate off, age limit, and a track
                      driven to every reachable limit of the engine), likewise.
stall                 Workload with a 30 us sink stall. Every word, and at least 33 words back to back after release.
core_reset            Core reset in mid-sweep, in mid configuration packet, between packets, and with the sink stalled
                      and the FIFO full. A prefix of the expected words, the closing word where a sweep was open, then
                      exactly the words of case post from the defaults. A beat in the first cycle after the reset.
sched_reset           Three report resets (sink ready, ready from the first cycle after release, stalled across the
                      reset). A prefix, the closing word, then the expected words from a sweep's first word.
reset_min             Both resets at their minimum lengths from the start state, then 24 minimum-length resets (core
                      alone, report alone, both) whose start moves by one core_clk cycle over 10 ns, each followed by
                      a check of the next traffic.
beam_edge             Case beam_edge, 542 words whose sums meet both codebook edges, with sums of exactly
                      128 x 2^16 - 1, 128 x 2^16, -128 x 2^16 and one below, sums far past both edges, and the
                      unlimited index at 128 and -128 with angle and rate of opposite signs, for either sign of the
                      angle. Every word, and each word's beam field against the limit of angle plus rate taken from
                      the word itself. Prints the words of each of these eleven kinds and
                      ``FIGURE beam_edge_boundaries N``, their total, and fails when a kind has no word.
repairs               Cases beat_count and beat_count_reset, then cases write_order and queue_full, source always
                      valid and sink always ready. Every word. A core reset alone follows the 1,023rd beat of
                      beat_count's last sweep, and a beat offered during that reset is taken in the first ready
                      cycle. The moved offsets of users 0 to 15 on pair 0 appear in their azimuth angles (within
                      0.1 beam), and no word after the noise packet with both gate terms off has gate 1. write_order
                      and queue_full each start after a further core reset between packets, which leaves the engine
                      idle and the stores at their defaults.
                      Case reacquire follows a last core reset. Its users 0 to 15 are held at one angle on each axis
                      for 10 sweeps and then moved, and every report of a track from its acquisition on must carry the
                      beam index of its calibrated angle with gate 1. A track moved by more than 13 beams must keep
                      gate 0 until the 255th sweep after the move, whose report has rate 0 and the angle within 3,277
                      units of the measurement. One moved by less than 11 beams must be taken back by the gate before
                      that, keep gate 1 from then on and carry its beam from two sweeps later. Prints
                      ``FIGURE reacquire_sweeps N``, the most sweeps from a move until a track stays on its new beam.
alternating           Case acquisition after power-up, then cases alternating and alternating_stall, each after a core
                      reset between packets, source always valid and sink ready outside the stall. Every word. In
                      acquisition the first and second report of every user and axis have the angle within 3,277 units
                      (0.05 beam, the angle noise at the default R) of the measurement and gate 1, and the second a
                      rate within 1/32 beam a sweep. In alternating each run of 19 sweeps may lose at most 4 cycles a
                      sweep against its beat count, from the first beat accepted to the last (a group waits for its
                      release, a last beat for its bank and the engine for its start, about 2 cycles a sweep in all).
                      alternating_stall has a 4 us sink stall from beat 513 of the second 256-user sweep, while the
                      engine reads the first one in the same bank. The source must be held for at least 1,000 cycles,
                      and at most 120 cycles may be lost after the stall ends, plus 4 for each later sweep. Prints
                      ``FIGURE acquisition_error_units N`` and ``FIGURE acquisition_rate_units N`` (the largest of
                      each), the cycles of each run of sweeps and ``FIGURE alternating_stall_lost_cycles N``.
===================== ===================================================================================================

Each part of the last two runs except queue_full covers one repair of release 2.1 and was seen to fail before it.
On release 2.0's RTL with the committed cases, both runs fail at word 1, because the gain repair changes the first
update of a track from its defaults. With cases written by release 2.0's model, repairs fails in beat_count at word 512
(``014000fff8000ab4`` where the model gives ``01000200fc010fd5``), and alternating fails in acquisition with 688 of
1,024 reports off (``00007e00007dc100`` for z = ``7e0000``). In a copy of the bench without acquisition, alternating
fails with 8,118 cycles lost in the 19 sweeps of 256 and 16 users, and without acquisition and the four runs of
sweeps it fails in the stall segment with 1,798 cycles lost after the stall. write_order passes on release 2.0, which
has no write queue. On a first form of the measurement-buffer queue, without its check for a queued address,
repairs passes beat_count and fails at word 1,277, the 97th of write_order (``000000ffd7003dd4`` where the model
gives ``000000ffd6003ce1``).

queue_full is the only part that fills the queue of deferred measurement writes. Its six cut packets write pair 0 of
user 0 while the engine reads that macro, so each write queues behind the one before, and the first beat of the next
sweep waits on the grant for 2 cycles before it joins the queue behind them. Without this part, coverage misses the
ingest's branch for a write held by the grant. In a scratch copy of the RTL whose queue takes a write when full
(queue_room held at 1), repairs passes beat_count and write_order and fails at word 1,533, the first of queue_full's
last sweep (``000000ffe500573a`` where the model gives ``000000ffdf004d7f``). Every other run passes on that copy.
With head_go removed from the full-queue term of queue_room, the run stops inside queue_full and the watchdog fails it.

reacquire covers the restart of a track at age 255 (commit 0818af0), which starts the update from rate 0 and the default
covariance. The widest gate with the default noise terms is 3 sqrt(16 + R), just over 12 beams, so a track moved further
is taken back only by that update. On the RTL before the commit, repairs fails in reacquire at word 10,045, user 0's
acquisition 255 sweeps after its move from -25 to +25 beams (``00401b019b18fdcc`` where the model gives
``004019000018fbe4``, a rate of 1.6 beams a sweep in place of 0). With expected words from the model before the repair,
every word matches and the run fails in the check of the calibrated beams alone, with 568 misses from the same word. The
coasted rate and covariance give every far track a false rate, and 27 of the 28 leave their beam in the next sweep. The
one moved onto -128 beams keeps index 8'h80, which the codebook limit holds.

The limit changes the expected words of extremes as well. Release 1.3, in which this bench and its cases were patches
of the ECO level, checked in CI that the runs beam_edge and extremes fail on release 1.2's RTL, with
``word 2 has beam 80 where angle and rate give 7f``. The case extremes drives tracks to the unlimited index's ends,
256 and -256 beams, where the 24-bit sum wraps a second time. With one sign negative, the index 128 and -128 leave the
same low 8 bits in the sum, and release 1.3's gate-level patch told them apart by bit 22 of the angle. Two faulty
limits were written into a scratch copy of the RTL with the limit. The one without the term for that case fails the
run at word 73, the first word with index 128 and a negative rate. The one that takes the angle's sign in place of bit
22 fails only at word 541, since only the last two words of the case have index 128 with a negative angle or -128 with
a negative rate. They need a rate of nearly 128 beams per sweep, which the gate lets in only at S of about 4, so user
0 coasts alone for 130 sweeps while P11 grows. Each of those two kinds has one word. The beam check in the run reads
the rate field, which lacks the stored rate's low 8 bits, so it allows one beam of difference where the sum lies
within 2^8 of a boundary. The exact check against the model is the word comparison.

Assertions in every run: no transfer on either stream from the second rising edge at which its domain's reset is low,
and none during the store initialisation. rpt_tvalid and the word hold until taken, except in a report reset.
rpt_tlast only on an elevation word or a closing word. The first word after every report reset is a closing word. No
control output is unknown after reset. A watchdog fails a run with no beat or word for 20 us.

The RTL holds local assertions as well: no measurement-buffer macro and no track store sees two accesses in a cycle, no
engine read of a measurement-buffer address that the write queue holds, no FIFO write when full, no report word while a closing word waits, no group start without credit, and the second update
of an axis takes the loop output of the first.

Mutants
-------

Run ``signoff run signoff/pyxis_bt.toml --only lock,design,bench,mutants``. On release 2.1's RTL (commit 0818af0,
with the benches of commit 247d6ab) the benches caught 29 of 30 mutants over all modules and 19 of 20 in control
logic, the same draw and the same two survivors as on release 2.0's RTL (commit b6bd6e7). Neither changes anything that the ports can show in a zero-delay
simulation, and the command's proof did not decide either within its time, so they stand as survivors.

* u_combiner's valid[15] stuck at 1. It feeds only the clock gates of the combiner's last stages and angle_valid, which
  the engine loop reads in an assertion alone, so the last stages load in every cycle and the data of empty slots is
  never used.
* The elevation track store's macro enable stuck at 1, which release 1.3.1's draw left as well. The macro and its gate
  then take every edge, and write the held word again to the held address or read it again into a read register
  that loads only after a requested read.

Release 1.3.1's draw also left the core_clk input of one FIFO entry's clock gate inverted, and an earlier draw
rpt_tready's read advance with the closing word's term stuck at 1 (pyx_report). The closing word is loaded only in
the first cycles after a report reset, while the write side is still held in reset and the FIFO is empty, so the read
pointer cannot advance past a word.

Coverage
--------

``signoff run signoff/pyxis_bt.toml --only coverage`` on release 2.1's RTL (commit 0818af0, benches of commit
247d6ab) counts 618 of 618 lines and 200 of 200 branches. Without the case queue_full in run repairs, one branch was
left uncovered on the RTL of commit 7a36d4f. Two [[coverage.exclude]] entries in
signoff/pyxis_bt.toml leave out 11 of 324 points, branches of the engine loop that no input can reach, and give the
proof. P01 starts at zero and K1 is never negative, so every stored context has 0 <= P01 <= P00. The predicted P00 and
P01 sums are then never negative, P11' - K1 P01' never exceeds P11', and the gain products stay below the limits of K0
and K1.

Four-state reset check
----------------------

tests/four_state/run.sh builds the RTL in Icarus Verilog with its own small bench, holds both resets together for
their minimum overlap of eight sched_clk cycles, and checks for 1,000 core_clk cycles after release that meas_tready,
rpt_tvalid, rpt_tlast and scan_out are never unknown, that meas_tready rises, and that a one-user sweep returns its
closing word and two reports. ``run.sh selftest`` removes one control register's reset in a copy of the RTL and expects
the check to fail. Icarus 13 cannot parse the RTL's ``|=>`` assertions, so the script compiles a copy with the
``assert property`` lines removed. It also puts ```default_nettype none`` ahead of the RTL, because Icarus otherwise
takes a genvar compared inside a port connection as an implicit net.

Scan flush
----------

tests/scan_flush/run.sh NETLIST shifts a pseudo-random pattern through the eight scan chains of a gate-level netlist
in Verilator, with one 10 ns tester clock on both clock ports, scan_en high and both resets inactive. Cell models are
written at run time from the platform's TT Liberty files. Yosys converts the flops and latches, each logic cell's
Liberty function becomes one assignment, and clock gates and macros use the models in tests/models. Verilator has no
unknown value, so every register and undriven net starts from a random one, and a value from outside the shift path
shows as a mismatch. Icarus Verilog ran about 8 shift cycles a second on this netlist, too slow for a flush.

The bench counts the SDFH cells and shifts for three times the balanced chain length plus 292 cycles. A chain's
length is the smallest delay at which scan_out repeats scan_in in every later cycle, inverted for an odd length
because the SDFH cell has only QN. At least twice the length plus 100 cycles are compared. The check passes when every
chain has a length, the lengths differ by at most one and they add up to the SDFH count. The lockup latch of chain 7
adds no cycle. The run has no delays, so it shows the order, inversion and clocking of the chains, and their timing is
left to the setup and hold checks of mode shift. It does not show which chain holds the sched_clk flops.

``run.sh selftest NETLIST`` copies the netlist with two faults. The middle flop of chain 3 takes its scan input from
the flop before it, which drops that flop, and the middle flop of chain 5 takes its own D net. The selftest passes
only when the unchanged netlist passes, chain 5 fails and chain 3 is measured exactly one flop shorter.

The table gives release 2.1's netlist at the tree stage of run p27, written from its database by write_verilog and
run with four threads beside the run's own eleven.

=================================== ========== =================================== ============ ==========
Netlist                             Scan flops Chain lengths                       Result       Time
=================================== ========== =================================== ============ ==========
Clock tree of run p27 (4_cts.odb)   13,975     1,747 (chains 0 to 6), 1,746 (7)    PASS         1 min 55 s
Same, with both faults (selftest)   13,975     chain 3 1,746, chain 5 none         FAIL, as     1 min 42 s
                                                                                   expected
=================================== ========== =================================== ============ ==========

The routed netlist is run by make signoff.

Open
----

* Gate-level simulation, equiv, rtl and structure passed on the routed final netlists of runs p11 and p12 and on the
  ECO stage's netlists of runs p13, p14 and p16 (the whole ``signoff run`` of runs/p11_routed.rst,
  runs/p12_closure.rst, runs/p13_release.rst, runs/p14_port_hold.rst and runs/p16_release.rst). rtl rests on random
  runs for the registers whose next state the proof leaves open (838 of 13,659 on p14 and p16, 64 runs of 20,000
  cycles with no difference).
* The RTL's own assertions assume that the reset has acted. From a random start some of them can fire before the first
  reset, so they hold in RTL runs from a zero start only. Gate-level runs carry no assertions.

RTL freeze
----------

The RTL was frozen at commit 07f1217. The whole sign-offs of runs p11 and p12 asked for no RTL change, and the function
checks of both (bench, coverage, mutants, gatesim, equiv, rtl, crossings) passed on the frozen RTL and its routed
netlists. After freeze an RTL change needs a reason from a report, a review or a failing test. Commit 8b4f103 changed
the RTL after the freeze to carry the beam index of release 1.3's specification, which ECO beam_edge had made on
release 1.2's database.

Release 2.1 unfroze the RTL for four repairs, each with a failing test as its reason: the ingest's beat count
(commit 336349e), the measurement buffers' queue of deferred writes (03da46b, sized to six entries at 7a36d4f, since
eight raised the floorplan utilisation to 57.2%), the acquisition gain (9d5ff55) and the restart of a coasted track
at age 255 (0818af0). The RTL is frozen again at commit 0818af0, before release 2.1's full run.

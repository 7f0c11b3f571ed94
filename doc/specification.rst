Pyxis-BT specification
======================

Pyxis-BT is the per-user beam tracker of the mmWave base-station baseband. For every user in a sweep it takes the
responses of four overlapping beam pairs, turns each pair into an angle measurement, runs a two-state (angle, rate)
Kalman filter per axis, and reports angle, rate and the predicted beam index. The chip carries four copies, one per
component carrier. The block is implemented flat on ASAP7 with the metal stack cut to M1 to M7, at 800 MHz in the SS
corner (0.63 V, 100 C).

The ports, packet formats, report word and the behaviour seen at the ports are given in the interface description
(interface.rst). This document gives the internal design, the arithmetic that the reference model and the RTL share
bit for bit, and the physical plan.

Units
-----

================ ================= ======================================================================= ===========
Instance         Module            Job                                                                     Memories
================ ================= ======================================================================= ===========
u_ingest         pyx_ingest        skid buffer, packet parsing, bank state, configuration decode
u_meas_buffers   pyx_meas_buffers  ping-pong measurement store, engine reads ahead of ingest writes        8 x 256x64
u_combiner       pyx_combiner      weight, sum and difference, ratio, slope and offset to an angle         4 x 256x64
u_engine         pyx_engine        slot sequencer, Kalman loop, track stores, report words, store init     2 x 256x128
u_report         pyx_report        64 x 64-bit asynchronous FIFO in flip-flops, report output stage
================ ================= ======================================================================= ===========

The wrappers are pyx_sram_256x64 and pyx_sram_256x128 (a macro with a register on every input and on the read data),
pyx_clock_gate (an ICG cell whose test enable is scan_en), pyx_sync (a two-flop synchroniser) and pyx_reset_sync (a
three-flop reset synchroniser). Common widths and the reciprocal table are in pyx_pkg.

Slot schedule
-------------

The engine works on groups of 16 users in 64 slots, one slot a cycle. Slot s of group g serves pair s div 16 of user
16g + s mod 16, so each user gets its four scalar updates 16 slots apart. A group is never interrupted. Users past the
end of the sweep are bubbles, and the group still takes 64 slots. A sweep of 256 users takes 16 groups, 1,024 cycles.

A slot issued in cycle t reads measurement buffer (pair, bank) and calibration store (pair) at address user in that
cycle. The combiner's output register holds the slot's angle z in cycle t + 18 (COMBINER_LATENCY), next to the engine's
loop register S0, which holds the slot's context in the same cycle. For pairs 0 and 2 the context is read from the axis' track store
in cycle t + 14. For pairs 1 and 3 it is the loop output of the same user's pair 0 or 2, which left S15 in cycle t + 17.
Pairs 1 and 3 therefore take the context that pairs 0 and 2 produced exactly 16 slots earlier, and the loop from context
in to context out is 16 registers, S0 to S15.

The second update of each axis writes its context back to the track store from S15, in cycle t + 33. For a group that
starts in cycle T, the azimuth store is read in cycles T + 14 to T + 29 and written in T + 49 to T + 64, and the
elevation store is read in T + 46 to T + 61 and written in T + 81 to T + 96. The next group starts at T + 64 at the
earliest, so its reads follow every write of the same store, and a single-port store never sees a read and a write in
one cycle.

Bank release
~~~~~~~~~~~~

u_ingest keeps, for each of the two banks, a busy flag, the sweep's user count and the number of groups that the engine
has finished reading. A sweep is closed into the bank that the ingest is writing when its last beat is accepted. The bank
becomes busy, and the ingest moves to the other bank. The engine reads the busy banks in order, and after the read of
slot 63 of a group it releases that group. The ingest may write group h of a busy bank only once group h has been
released, and may accept the last beat of a sweep only when the bank is no longer busy. After the engine's last group
the bank is free.

In steady state the engine reads sweep k from one bank while sweep k+1 fills the other, and the first groups of sweep
k+2 land in groups that were released about 1,000 cycles earlier. A sweep boundary costs no cycle at the port.

Engine read against ingest write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each measurement buffer macro takes one access a cycle, and the engine's read always goes first. In steady state the
engine and the ingest work on different banks. They share a bank when the ingest writes released groups of the bank
that the engine is still reading, which happens after a shorter sweep and after a stall of the sink. The engine then
reads macro (pair p, bank) in 16 consecutive slots of each group, while the ingest's beats come one a cycle for pairs
0, 1, 2, 3 in turn, so four or five of them meet that run of reads.

u_meas_buffers holds such writes in a queue of six entries (pair, bank, user, data). In each cycle:

* the queue's oldest entry is written if the engine does not read its macro in that cycle,
* the ingest's write goes directly to its macro if the engine does not read that macro, the queue's entry is not
  written to it and no queued entry holds the same address, and otherwise into the queue,
* the ingest's write is granted if it goes directly or the queue has room, which a full queue has in a cycle in
  which its oldest entry is written.

Two macros can therefore be written in one cycle, never one that the engine reads, and the port keeps one beat a cycle
while the queue has room. Writes to one address land in the order of the stream, which matters where a packet ends
before its first user is whole and the next sweep writes the same addresses again. A group starts only when
no queued entry falls in it (same bank, user in the group), so the engine never reads a user whose write is still
queued.

Arithmetic
----------

All values are two's complement or unsigned integers. asr(x, k) is an arithmetic shift right, which rounds toward minus
infinity. sat_s(x, n) limits x to the signed n-bit range, sat_u(x, n) to 0 .. 2^n - 1. No other rounding is used except
where stated.

Reciprocal table
~~~~~~~~~~~~~~~~

RECIP[i] = floor((2^26 / (2i + 513) + 1) / 2) for i = 0 .. 255, which is 2^25 / (2i + 513) rounded to nearest, a 16-bit
value from 32,800 to 65,408. For a mantissa m in [1, 2) whose top eight fraction bits are i, RECIP[i] approximates
2^16 / m at the centre of the interval. The relative error is below 2^-17 from the table's rounding plus 2^-9 from the
interval, reached at the interval's lower edge and largest at m = 1.

The combiner uses RECIP[i] alone. The engine's gain takes the 16 fraction bits f of m instead, and its reciprocal is

* 2^16 - 1 - f where f < 2^8 (m below 1 + 2^-8, i = 0), with a relative error below 2^-15,
* RECIP[f >> 8] elsewhere, with the error above, up to 2^-9 just above m = 1 + 2^-8.

An acquisition starts from the default covariance (Kalman engine), so its S is 2^23 + R and lies in the first range for
every R below 2^15 (0.03 beam^2, against the default 2621). Its innovation is ungated and can span the codebook, where
2^-9 of gain error would put the angle up to a quarter of a beam off the measurement. Inside the gate the innovation is at most a few standard
deviations of S, and 2^-9 of it is far below the angle noise. The reference model's study (see Sizing of the
reciprocal) gives the errors reached.

Combiner
~~~~~~~~

For a measurement beat (a_i, a_q, b_i, b_q) and the calibration word (w_i, w_q, slope, offset) of the same user and
pair:

====== ==============================================================================================================
Step   Definition
====== ==============================================================================================================
1      p_i = w_i b_i - w_q b_q, p_q = w_i b_q + w_q b_i, c_i = sat_s(asr(p_i, 14), 17), c_q = sat_s(asr(p_q, 14), 17)
2      s_i = a_i + c_i, s_q = a_q + c_q, d_i = a_i - c_i, d_q = a_q - c_q (18 bits each)
3      num = d_i s_i + d_q s_q (signed), den = s_i^2 + s_q^2 (unsigned, at most 36 bits)
4      if den = 0: ratio = 0. Otherwise e = floor(log2(den)), i = bits 34:27 of den << (35 - e),
       n = sat_s(num << (17 - e), 21) where a negative shift is asr(num, e - 17),
       ratio = sat_s(asr(n RECIP[i], 20), 16), signed with 13 fraction bits
5      z = sat_s(asr(slope ratio, 9) + offset 2^8, 24), signed with 16 fraction bits, beams
====== ==============================================================================================================

num over den is the phase-aligned ratio Re(D S*) / abs(S)^2. The combiner uses ten products: four in step 1, four in
step 3, one in step 4 and one in step 5.

============ ============================================================================================================
Register     Logic ahead of it (slot issued in cycle t, register C4 loaded at the end of cycle t + 3)
============ ============================================================================================================
C4           beat from the measurement buffer, calibration word of the pair
C5, C6       the four weight products
C7           p_i and p_q, shifted right by 14
C8           c limited to 17 bits, then s and d
C9, C10      the four products of step 3
C11          num and den
C12          leading one of den
C13          table index and limited n
C14          reciprocal table
C15, C16     n times the reciprocal, shifted and limited to the ratio
C17, C18     slope times ratio, plus offset, limited to z (the output register, cycle t + 18)
============ ============================================================================================================

Kalman engine
~~~~~~~~~~~~~

Each axis of each user has a context: angle a and rate r (signed 24 bits, 16 fraction bits, beams and beams per sweep),
P00 and P11 (unsigned 24 bits, 20 fraction bits), P01 (signed 24 bits, 20 fraction bits) and age (unsigned 8 bits).
The noise terms R (of the pair), q0 and q1 (of the axis) and the gate shifts and enables are the configuration
registers. Pairs 0 and 2 make the first update of their axis in a sweep, pairs 1 and 3 the second. One scalar update
with measurement z is:

====== ==============================================================================================================
Step   Definition
====== ==============================================================================================================
1      First update with age below 255: a' = sat_s(a + r, 24), r' = r, P00' = sat_u(P00 + 2 P01 + P11 + q0, 24)
       (a negative sum gives 0), P01' = sat_s(P01 + P11, 24), P11' = sat_u(P11 + q1, 24). Second update with age
       below 255: a' = a, r' = r, P' = P. Age 255, either update: a' = a, r' = 0, P00' = 2^23, P01' = 0,
       P11' = 2^20.
2      y = sat_s(z - a', 24), S = P00' + R (25 bits)
3      e = floor(log2(S)), f = bits 23:8 of S << (24 - e), i = f >> 8. For S = 0, e = 0 and f = 0.
       s = 2^16 - 1 - f if i = 0, else RECIP[i] (Reciprocal table).
4      K0 = sat_u(P00' s >> (e - 2), 19), K1 = sat_s(asr(P01' s, e - 2), 20), 18 fraction bits.
       For e < 2 the shift is to the left by 2 - e.
5      a_n = sat_s(a' + asr(K0 y, 18), 24), r_n = sat_s(r' + asr(K1 y, 18), 24),
       P00_n = sat_u(asr(K0 R, 18), 24), P01_n = sat_s(asr(K1 R, 18), 24), P11_n = sat_u(P11' - asr(K1 P01', 18), 24)
6      G = en0 (S << (k0 + 8)) + en1 (S << (k1 + 8)), accept = (y^2 <= G) or (age = 255)
7      accept: (a_n, r_n, P00_n, P01_n, P11_n). Otherwise the held context (a', r', P00', P01', P11').
       First update: age = 0 if accepted, else min(age + 1, 255). Second update: age = 0 if accepted, else unchanged.
====== ==============================================================================================================

P00_n = K0 R and P01_n = K1 R are (1 - K0) P00' and (1 - K0) P01' written without a subtraction. y^2 has 32 fraction
bits and S has 20, so G carries the factor 2^12 of the comparison y^2 <= gamma S. An age of 255 marks a track that has
never been acquired or has coasted for 255 sweeps. It skips the predict, starts again from rate 0 and the default
covariance with its angle kept, and takes its next measurement without the gate. A track whose first update of a
sweep raises its age to 255 is therefore taken by the second update of the same sweep. This sets the angle to within R / S of
the measurement for R below 2^15 (0.04 beam at the codebook's edge with the default R, inside the angle noise), and for
a larger R the reciprocal's error of up to 2^-9 of the innovation adds to that. The same sweep's second measurement
then passes the gate, and the rate and P01 stay at zero, so the rate is first estimated from the next sweep's angle. A
coasted track's own rate and covariance are dropped because its P01 of about 0.5 beam^2 a sweep would take a false
rate from the ungated innovation and lose the user again in the next sweep. For the same reason the predict does not
run. P01' = P11 would set the rate to about a ninth of the first innovation, and a user far from angle 0 would then
fail the gate in every later sweep.

The eight products of one update are K0, K1, K0 y, K1 y, K0 R, K1 R, K1 P01' and y^2 (MULTIPLIER_COUNT = 8).

After the second update of an axis the engine forms the report word (interface description, Report stream) from the
selected context. The beam index is the sum a + r + 2^15, formed in 26 bits so that it cannot overflow, and limited to
the codebook: 8'h7f where the sum is at least 128 x 2^16, 8'h80 where it is below -128 x 2^16, and bits 23:16 of the
sum otherwise. This is the function from release 1.3, made there by ECO beam_edge (below), and rtl/ carries it since
commit 8b4f103. Release 1.2 took bits 23:16 of the sum modulo 2^24 without the limit.

Loop budget
~~~~~~~~~~~

The loop holds two products in series, each given two stages, and the rest of the update. The planned stages are:

======== ======================================================================================================
Register Logic ahead of it
======== ======================================================================================================
S0       context select (track store or loop output), R, q0 and q1 of the pair and axis
S1       predict adds, angle z taken from the combiner's output register
S2       innovation y, S = P00' + R
S3       leading-one position of S, first half of y^2
S4       fraction f of S below its leading one, second half of y^2, gate threshold shifts
S5       reciprocal (table, or 2^16 - 1 - f below 1 + 2^-8), low half of G
S6, S7   K0 and K1 products, high half of G, G limited
S8       variable shift and limit of K0 and K1
S9, S10  K0 y, K1 y, K0 R, K1 R, K1 P01'
S11      corrections added and limited
S12      innovation gate: compare of y^2 and G, select of every context bit, age
S13      beam index add, held at the codebook edges from release 1.3
S14      report word
S15      context out, report word to the FIFO, track store write data
======== ======================================================================================================

The gate's compare and select share S12, as the architecture fixes: the comparison result fans out to all 128 context
bits in that cycle. S13 to S15 carry the context back toward S0 and give the placer room. MULTIPLIER_COUNT is 8. With 6
or 7 an update issues every other cycle and a sweep takes 2,048 cycles, which misses the throughput requirement. A ninth
or tenth product could only refine the reciprocal, which sits inside the loop and would take it to 18 or 20 stages.

Sizing of the reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model's precision study (model/study_reciprocal.py) compares the fixed-point filter with a floating-point
one on synthetic tracks. Its result is recorded in doc/model.rst.

Memories
--------

================== ===== ================= ============================================================== =========
Store              Count Macro             Word                                                           Address
================== ===== ================= ============================================================== =========
measurement buffer 8     fakeram_256x64    beat as received (a_i, a_q, b_i, b_q)                          user
calibration store  4     fakeram_256x64    calibration word (weight_i, weight_q, slope, offset)           user
track store        2     fakeram_256x128   a 23:0, r 47:24, P00 71:48, P01 95:72, P11 119:96, age 127:120 user
================== ===== ================= ============================================================== =========

Measurement buffer (pair p, bank b) is instance u_meas_buffers.g_buffer[2p + b].u_buffer. Calibration store p is
u_combiner.g_calibration[p].u_calibration, and track store x (0 azimuth, 1 elevation) is u_engine.g_track[x].u_track. Each wrapper registers
the macro's inputs and its read data, so a request presented in cycle t returns data in cycle t + 3. The macros' views
are typical only: 218 ps from clock to output and 50 ps setup and hold. They are derated 10%, and every figure that
rests on them is an estimate.

After a core reset the engine writes the defaults into all 256 words of the calibration and track stores, one address a
cycle, with meas_tready low. The measurement buffers are not initialised. Their contents are read only after a sweep has
written them.

Unit interfaces
---------------

The units meet at these signals, all on core_clk unless stated.

================================ ================= ========================================================================
Signal                           From, to          Meaning
================================ ================= ========================================================================
core_reset, core_reset_early     top, all core     core reset, and the same one cycle earlier (drives meas_tready)
sched_reset, sched_reset_early   top, u_report     report reset on sched_clk, and one cycle earlier (drives rpt_tvalid)
write_side_reset                 u_report, ingest  report reset synchronised to core_clk (write side, full reset record)
init_active, init_address        u_engine          store initialisation after a core reset
bank_busy[2], bank_users[2]      u_ingest, engine  closed sweeps and their user counts (1 .. 256)
read_bank                        u_ingest, engine  bank that the engine reads next
group_released, sweep_released   u_engine, ingest  engine finished reading a group, or the whole sweep, of read_bank
engine_idle                      u_engine, ingest  no busy bank, no slot in flight, every track write done
slot_valid, slot_pair,           u_engine, buffers slot issued this cycle (registered), with its pair, bank and user
slot_bank, slot_user             and combiner
buffer write request, grant      u_ingest, buffers write of one beat, granted when it goes to its macro or the queue has room
candidate_bank, candidate_group  u_engine, buffers bank and group that the engine starts next
candidate_pending                buffers, u_engine a queued write falls in that group, so the group waits
calibration write                u_ingest, comb.   one calibration word to store (pair, user), only while engine_idle
noise strobe, noise terms        u_ingest, engine  all noise terms at once, at the end of a valid noise packet
angle_valid, angle               u_combiner, eng.  z of the slot issued 18 cycles earlier
report_valid, report_word,       u_engine, report  one report word from S15
report_last
fifo_free, close_pending         u_report, engine  free FIFO entries as the write side sees them, and a closing word waits
================================ ================= ========================================================================

The engine starts a group only if fifo_free minus the words promised to started groups and not yet written, minus
close_pending, is at least twice the group's valid users.

Clocks
------

core_clk runs at 1.250 ns (800 MHz) and sched_clk at 1.876 ns (533 MHz). They are asynchronous. The crossings are:

======================================== ============= ===================================================================
Crossing                                 Direction     Scheme
======================================== ============= ===================================================================
FIFO write pointer, Gray coded           core to sched two-flop synchroniser
FIFO read pointer, Gray coded            sched to core two-flop synchroniser
FIFO storage words to rpt_tdata register core to sched qualified: selected by the synchronised write pointer
report reset to the write side           sched to core two-flop synchroniser (write_side_reset)
core_rst_n, sched_rst_n ports            async to own  reset synchroniser
======================================== ============= ===================================================================

Each is bounded by set_max_delay 1.25 ns with -ignore_clock_latency and set_false_path -hold. Without the bound, the
timer would take the storage words at the closest edges of the two clocks, a few picoseconds apart.

Resets
------

Each reset enters its own domain through pyx_reset_sync, three flip-flops that both assert and release on the domain's
clock. The first two form the synchroniser, and the first feeds nothing but the second. The second (the early reset)
stops meas_tready or rpt_tvalid at once, without a register between it and the port, and clears the port's register at
the next edge. The third is the domain's reset, one cycle later, so no port completes a transfer while the logic
behind it is in reset. Because assertion
is synchronous too, the FIFO's write enable, its pointers and the port registers change only at clock edges, and no
flop sees a reset inside its setup window. Every register has a synchronous reset or none, and the reset synchronisers
stay out of the scan chains. A clock gate whose bank has a reset opens while the reset is asserted.

The report FIFO, its write side and the report side are reset by sched_rst_n only. The write side takes the report reset
through pyx_sync from the sched domain's reset, not from the port, so it enters reset after the read side and leaves
after it. While only the write side runs, the read side sees the reset write pointer. While only the read side runs, it
sees its own reset pointer. Neither can read an entry that is not written.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A pulse is caught by a two-flop synchroniser if it spans one full clock cycle plus the setup and hold window. The lengths
below add the cycles that each reset must clear.

* core_rst_n: the domain's reset follows the port by three cycles, and a synchronous reset clears every pipeline
  register and handshake in one cycle. The delay does not lengthen the pulse that must be caught. Four core_clk cycles (5.0 ns) leave one cycle of margin over the three needed to capture the
  pulse with metastability.
* sched_rst_n: the read side must still be in reset when the write side's copy asserts, which takes up to three core_clk
  cycles (3.75 ns) after the sched domain's reset, plus one sched_clk cycle for the crossing. The pointer synchronisers
  have no reset, so the read side must then stay in reset for two more sched_clk cycles while its copy of the cleared
  write pointer settles, 9.4 ns in all. Six sched_clk cycles (11.3 ns) cover it.
* Both together: the full-reset record in u_ingest clears only in a cycle where the core reset and write_side_reset are
  both asserted. write_side_reset asserts up to four sched_clk and three core_clk cycles (11.3 ns) after sched_rst_n
  falls. Eight sched_clk cycles of overlap (15 ns) cover it.

Scan and clock gating
---------------------

Full scan runs in eight chains, balanced within one flop. After synthesis flow/scan_swap.tcl rebuilds every flop as its
SDFH scan twin, with SE on scan_en. The first stage of each synchroniser (the pointer synchronisers and the write side's reset synchroniser
of the report FIFO, and both reset synchronisers, 17 flops) stays a plain flop outside the chains, so that its output
reaches only the second stage. After global placement flow/scan_chains.tcl orders the scan flops and cuts the core_clk
flops into the eight chains. Flops behind one clock gate follow each other, so that neighbours in a chain take their
clock from one subtree, and the groups, like the flops within a group, follow a serpentine over 5.4 um strips of the
core. The sched_clk flops close chain 7
behind one lockup latch (scan_lockup, a DLLx1 on core_clk that is transparent while the clock is low), so exactly one
chain passes between the clocks. SDFH has only an inverting output, so every flop inverts the shifted bit and a chain
of odd length returns its input inverted.

Shift runs at 100 MHz with both clock ports driven from one tester clock, so mode shift times core_clk and sched_clk
together at 10 ns. Mode func holds scan_en at 0 by case analysis. Mode shift holds it at 1 and holds core_rst_n and
sched_rst_n inactive. The RTL declares scan_en, scan_in and scan_out, with scan_out tied low until stitching, which
removes the tie cells.

The flow itself reads constraints/flow.sdc, which is mode func with scan_en left free. The placer's repair then
buffers the scan_en net (13,662 SE pins, left as one net when case analysis held it), and hold repair after the tree
sees the paths from each flop into the next SI, which only mode shift uses. In shift one tester clock drives both
clock ports, so the crossings between core_clk and sched_clk must also meet hold against the same edge, each through its
own tree. flow.sdc therefore replaces the functional hold exceptions of the crossings by a minimum delay of 0 with clock
latency, and sets their 1.25 ns bound again. The read pointer's synchroniser is the case in point: after the tree of run
p11 the core_clk tree arrived 455 ps after the source, the sched_clk tree 252 ps, and its first stage missed hold by
154 ps in shift.

The port budgets count from the register that at_mean_arrival picks by its clock arrival, so the pick depends on the
corners loaded and on the parasitics. Sign-off picks one register for each corner from its own extraction, while the
flow's sessions load SS and FF together. On the routed database of run p13, a session of both corners that read the
routed parasitics before the constraints timed scan_in[4] 7 ps better than sign-off, and the ECO stage, which read
them after the constraints, 18 ps better. flow.sdc therefore sets a minimum delay of 15 ps from every data input
(meas_tdata, meas_tvalid, meas_tlast, meas_tuser, rpt_tready and scan_in), so that the flow repairs those paths to
15 ps of hold slack. The tree stage estimates the clock nets' parasitics before it reads the constraints, and the
ECO stage reads the routed parasitics before them.

Every register bank with an enable is behind a pyx_clock_gate: pipeline stages by their valid, FIFO entries by their
write enable, configuration registers by their strobe, the wrappers' registers by their request and each macro by
the registered request. The engine loop's sixteen stages share one gate, open while any of them holds a slot, since
separate gates put adjacent stages on separate leaves and their direct hops took about 900 more hold cells. u_ingest's
beat counter, configuration counters and bank state have gates of their own, and the bank gate opens during the core
reset so that the reset reaches its registers.

Timing budgets
--------------

======================================== ========================================================================
Path                                     Budget
======================================== ========================================================================
``meas_`` inputs and outputs             560 ps outside of 1,250, so a register on the port
``rpt_`` inputs and outputs              750 ps outside of 1,876. rpt_tready has 1,071 ps inside, less 55 ps
                                         uncertainty, to the output stage's load enable and the FIFO read pointer
macro read                               240 ps derated clock to output, then the wrapper's read register
engine loop                              16 registers: about 11 stages of logic and two two-stage products in series
innovation gate                          compare of y^2 and G, then a buffered select of every context bit, in S12
clock crossings                          1,250 ps, set_max_delay -ignore_clock_latency
======================================== ========================================================================

Synthesis maps to RVT and LVT, and repair may use SLVT up to 25% of instances.

Floorplan
---------

The outline is set from the first synthesis at 56% of standard cells and macros over the core, with the core 1.5 times
as wide as it is high. At the first synthesis the cells took 10,350 um2 and the macros 11,232 um2, which gives a core of
about 241 x 161 um inside a 2.16 um margin (run p3: 241.0 x 160.65 um, 56.1%). The outline was fixed at RTL freeze
from the floorplan of run p11, and the flow sets it explicitly (DIE_AREA and CORE_AREA in flow/config.mk):

=========== ============================================ ==============
Area        Corners (um)                                 Size (um)
=========== ============================================ ==============
die         (0, 0) to (245.579, 165.24)                  40,579.5 um2
core        (2.16, 2.16) to (243.378, 163.08)            241.218 x 160.92, 38,816.8 um2
=========== ============================================ ==============

The frozen netlist fills 56.0% of that core at the floorplan. The floorplan check fails when the settings or the
database differ from these corners.

Data flows west to east. flow/floorplan.tcl finds the macros by master and hierarchy and places them as follows.

============================== =====================================================================================
Macros                         Placement
============================== =====================================================================================
8 measurement buffers          flush along the north edge in pair order from the west, as four facing pairs (the
                               western one of each pair mirrored, MY, so that both pin edges face the channel). The
                               width left over widens the four channels to about 26.8 um.
4 calibration stores           flush along the south edge from the west corner, two facing pairs, 15 um channels
2 track stores                 flush in the south-east corner, one facing pair, 15 um channel
============================== =====================================================================================

Macros take R0 or MY only, so their M4 pins stay horizontal. Every channel is at least 15 um wide, so its rows get taps
and room for hold buffers. The measurement pins (``meas_``) stand on the west edge between the macro rows, alternating
between M4 and M6, and the report pins (``rpt_``) likewise on the east edge. Clocks, resets and scan pins stand on M5 in the
gap between the calibration and track stores on the south edge. The placer puts u_ingest by the west pins, the
combiner between the two macro rows, the engine east of it beside the track stores and the report FIFO by the east
pins (runs/p3_placed.png).

Clock trees
-----------

Both trees are built by the flow's tree builder from the clock pins on the south edge, with clock wires estimated on M5,
where the trunks run, and routed on M4 to M7. flow/clock_tree.tcl gives the builder its settings:

============================ ===================== ==========================================================
Setting                      Value                 Reason
============================ ===================== ==========================================================
register leaves              16 sinks, 14 um       leaves of 25 um still crossed track store 0 (16.7 um wide) in p12
clock gates (macro sinks)    4 gates, 30 um        run p11 grouped gates over up to 168 um, with 142 ps edges
buffers                      BUFx4f to BUFx24      the builder's BUFx24, each then sized for the load it drives
trunk rule                   double spacing        the builder's own non-default rule, on trunk nets only
============================ ===================== ==========================================================

The builder puts BUFx24 at each of its levels, whatever the buffer drives. Most drive one to ten loads of 3 to
30 fF, and in release 1.3.1 those buffers drew 9.5 mW of the 10.2 mW of clock power. After the tree, flow/clock.tcl
gives each tree buffer the smallest of BUFx4f, BUFx6f, BUFx8, BUFx12f, BUFx16f and BUFx24 whose edge at every pin
that it drives stays within 30 ps at SS in the placement estimate. It works from the leaves towards the root, so that
each buffer is sized for the inputs below it at their final size, and then upsizes any buffer whose loads read slower
once the buffers above it have shrunk. The estimate of each net is renewed after each change, because OpenROAD drops
a net's estimate when its driver is replaced and would otherwise time the net without its wire. A trunk that spans
the core keeps its BUFx24.

The builder would give the 14 macros a tree of their own, which clocked them apart from the registers that feed them
(run p5: 7,908 hold buffers at their inputs). flow/clock_tree.tcl therefore takes each macro's clock pin and the
clock input of its own gate (u_macro_gate in the wrapper) off core_clk before the tree is built. flow/clock.tcl
swaps the gate to ICGx8DC, places it beside the macro's pin and joins it to the net at the clock pin of the wrapper's
input gate, where the BUFx12f of earlier releases stood. The macro's pin lies at the far corner of the macro, up to
30 um from the gate's leaf. The ICGx8DC takes 15 ps at FF into the pin, as the BUFx12f did, where an ICGx1 would give
the pin an edge of over 200 ps at TT. The address and write data registers behind the input gate then launch after
the macro's edge, so that the macro's inputs meet the macro's 50 ps of hold with few delay cells.

Sizing the tree shortens the input registers' clock paths more than the macros'. On run p21's placement the macros
then led their earliest input register by as little as 2 ps at FF, and 275 macro inputs took a hold cell, where
release 1.3.1's least lead at the tree stage was 27.2 ps. After the sizing and the buffers for slow pins, a macro that
leads by less than 30 ps therefore has its gate take its clock from the net above, one net at a time and at most
twice. Those nets can be trunks that cross the core, whose far ends gave a gate an edge of up to 112 ps at SS, so the
gates whose edge reads over 40 ps get a copy of the trunk's driver, fed from the same net and placed at their centre.
On run p21's placement the gates moved 19 nets up in all, seven copies were placed, the least lead was 15.2 ps and
the mean 34.7 ps (release 1.3.1: 27.2 and 34.7 ps at its tree stage), and 38 macro inputs took a hold cell.
make macro-clock-offset reports each macro's lead over its input registers and its read register, and make
check-macro-clocks holds the final netlist to a gate of its own at every macro.

Sign-off holds every clock pin to 60 ps at TT. A few sinks still end on a trunk net, or on a small gated tree that
spans the core (the sched_clk registers, from the reset synchronisers at the south edge to the report stage),
where the routed edge runs well over the placement estimate. After the tree, flow/clock.tcl finds the clock pins over
40 ps at SS in that estimate, groups them by net within 15 um, and gives each group a BUFx6f at its centre. On run
p11's placement the settings above took the estimate from 67 pins over 50 ps at SS (142 ps worst) to one, and the
buffers to none. On run p12's placement, a tree stage with 14 um leaves left no register leaf across a macro, where
eight had crossed one at 25 um, and its hold repair took 1,604 cells instead of 2,555. The new nets of those buffers
are marked as clock nets.

The port registers of each clock must arrive within 62.5 ps (core_clk) or 93.8 ps (sched_clk) of their mean at SS.
The scan chains start and end wherever their order puts them, and a chain end on a report FIFO word is clocked
through its entry's gate and two or three buffer levels below it (69.1 ps after the mean in run p24). The ECO stage
(flow/eco.tcl) therefore moves the clock pin of each core_clk port register that arrives more than 40 ps after the
mean up its buffer chain, one level at a time, and never onto a net that a clock gate drives, because an ICGx1 with
the added wires gave its entry an edge of 224.5 ps at SS in run p25. A net whose loads already read over 45 ps at
SS is split before a pin moves onto it: a second buffer of the driver's master, placed beside it and fed from the
same net, takes the loads on the pin's side, and an ICGx1 that then drives two buffers becomes an ICGx4. A port
register more than 40 ps early gets a BUFx2 in front of its clock pin, at most two.

After the tree, flow/clock.tcl sets clock_tree_built and reads the mode's constraints again, so that the port budgets
count from the mean clock arrival, and repairs setup and hold at both corners. Hold repair may use the delay cells
(HB1xp67 to HB4xp67), which the platform otherwise bars with the other weak cells, here and again after global routing
(flow/global_route.tcl). The fakeram views ask for 50 ps of hold at every input at both corners, which sets most of the
hold buffers.

Data slews are repaired to 80% of the limit (SLEW_MARGIN 20) at placement and after global routing, because routed
wires read up to 15% slower than the estimate (368 ps against 320 on long scan links in run p11). After the chains are
stitched, flow/scan_chains.tcl puts a BUFx2 between each scan_in port and its chain's first flop, and between each
chain's last flop and its scan_out port, since the flow buffers its ports before the chains exist.

Power grid
----------

VDD and VSS run on the M1 rails with M2 followpins, on vertical M5 straps (0.12 um every 5.4 um, which also cross the
macros' M4 rails), and on horizontal M6 and vertical M7 straps. The feed points are bumps on M7. Each rail has one bump
every 50 um in x and y, and the VSS lattice is shifted by 25 um in both directions against the VDD lattice. A bump is
modelled as a 20 um square pad, which feeds every crossing of its rail's M7 and M6 straps beneath it, about 13 points a
bump. The integration notes must confirm the bump array and pad with the chip. scripts/bump_sources.tcl takes the
straps from the floorplan database and writes the feed points into signoff/bumps.toml (make bumps), where sign-off's
drop analysis reads them.

The core (241.2 x 160.9 um) is not a whole number of pitches, so one rail always stands more than half a pitch from
some edge. The script places the lattice origin so that the farthest core point from a bump of either rail is as near
as possible, 43.4 um. The lattices then have the following bumps and distances from the core edges.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Feed points
     - West
     - East
     - South
     - North
   * - VDD
     - 20 (5 x 4)
     - 252
     - 5.8 um
     - 35.5 um
     - 5.5 um
     - 5.4 um
   * - VSS
     - 15 (5 x 3)
     - 209
     - 30.7 um
     - 10.5 um
     - 30.5 um
     - 30.4 um

The static drop is held to 3% of 0.7 V, 21 mV per rail. The memories draw 38 mW at full activity (12 x 2.5 mW and
2 x 4 mW), and the standard cells took 24.8 mW on the workload in run p11, so a rail carries about 90 mA for 62.8 mW.
That is 4.5 mA for each VDD bump and 6.0 mA for each VSS bump. The drop spreading from a pad through the M6 and M7 mesh
is about I / (2 pi) * Rs * pitch / width * ln(R / r), with Rs about 0.39 ohm a square on both layers, r the pad's half
width of 10 um and R the 43 um to the farthest core point. Straps of 0.544 um every 5.4 um give about 5.4 mV on VSS and
4.1 mV on VDD, leave the rest of the budget to M5, the vias and the rails, and take about a quarter of the M6 and M7
tracks, so the signal plan counts on no more than three quarters of those layers. The V6 via arrays use a cut pitch of
0.078 um, since pdngen's own arrays stand 34 nm apart where the deck asks for 45 nm.

.. list-table::
   :header-rows: 1

   * - Feed points on run p11's database
     - Power
     - VDD drop
     - VSS drop
   * - Former array, a point on the nearest strap per bump, former memory power
     - 94.8 mW
     - 23.6 mV (3.37%)
     - 30.9 mV (4.41%)
   * - Former array, corrected memory power
     - 62.9 mW
     - 15.9 mV (2.27%)
     - 20.1 mV (2.88%)
   * - Lattice above, a point at the crossing nearest each bump
     - 62.9 mW
     - 16.5 mV (2.36%)
     - 14.5 mV (2.07%)
   * - Lattice and pads above
     - 62.9 mW
     - 7.5 mV (1.06%)
     - 5.6 mV (0.80%)

The former array stood 46 um from the west and east edges on VSS. The lattice keeps both rails below 2.7% even with a
single point for each bump, and the pads add the rest of the margin. With pads, the worst point of both rails is one
BUFx24 clock delay buffer (delaybuf_6_core_clk at 214.5, 39.7 um) in the channel between the two track memories at the
south-east corner. Away from it, 99.9% of the cell pins see less than 3.9 mV on VDD and 3.4 mV on VSS.

The drop is analysed with each memory at its full-activity draw at any access rate, and the standard cells at their
power on the workload. Sign-off adds the limits' macro_mw (2.372 mW a 256x64, 3.872 mW a 256x128) to the fakeram
Liberty's own power, which follows the access rate once the macro's clock is gated and is never below its leakage of
0.129 mW. Up to release 1.3.1 every macro was clocked in every cycle, so the same basis held with smaller adders.
Release 2.0's drop was taken with the memories at their workload draw, which is not this basis.

Power
-----

Sign-off's power_mw carries the memories' full-activity charge of the drop analysis (see Power grid), 30.128 mW more
than their draw on the workload, so the block's power on the workload is power_mw less 30.128 mW
(workload_power_mw in signoff/pyxis_bt.toml), which the power goal holds to 46.0 mW.

Release 1.3.1 drew 63.6 mW on the workload, under the limits of its time. The figures below are sign-off's power check on its final database
(run p20): typical corner, 800 MHz, with the activity of the bench run workload simulated on the netlist. The
memories' part rests on the fakeram views and the limits' added macro power, so it is an estimate. The chip carries
four copies of the block, and release 2.0 implements the block again at release 1.3's function, speed, pins and
outline to cut that figure.

================== ======== ========================================================================================
Group              mW       Content
================== ======== ========================================================================================
memories           38.06    clock pin 30.1 (2.15 mW a macro), leakage 1.80, the limits' macro power of the time 6.08
clock network      10.23    2,071 BUFx24 (9.48 mW), 47 sink buffers, 156 gates, 1,029 dummy loads of the builder
combinational      8.46
sequential         6.85     13,524 registers, mostly their clock pins
total              63.60    1.90 of it leakage, 1.80 of that in the macros
================== ======== ========================================================================================

The fakeram view charges 1.345 pJ for each clock edge, whether ce_in is high or not, so every macro drew its 2.15 mW
of clock pin power at every access rate. The macros' access rates on the workload come from the same annotation: a
wrapper's input gate passes an edge in exactly the cycles that carry a request.

=========================== ===== ============ ===================== =====================================
Macros                      Count Share (mW)   Requests per cycle    Accesses
=========================== ===== ============ ===================== =====================================
measurement buffer          8     2.51 each    0.154                 one write and one read a user a sweep
calibration store           4     2.50 each    0.187                 one read a user a sweep, writes at configuration
track store                 2     4.00 each    0.325                 one read and one write a user a sweep
=========================== ===== ============ ===================== =====================================

The rates are averages over the whole workload run (20,805 ns), whose store initialisation and configuration packets
keep the macros idle for part of it. Over a sweep alone a measurement buffer takes a request one cycle in four and a
track store one in two.

Levers
~~~~~~

The levers are taken in order of their expected saving. Each expected figure was worked out before the runs, from the
report above, and the measured figure comes from sign-off's power check of run p21, release 2.0's first full run,
which drew 33.16 mW in all (runs/p21_power.rst). No run took the u_ingest gates alone, so their share is not known.

================================ ============================================ ================ ================
Lever                            Change                                       Expected         Measured (p21)
================================ ============================================ ================ ================
macro clock gating               each wrapper gates its macro's clock by the  memories 38.1    13.58 mW
                                 registered request (u_macro_gate)            to 13.6 mW
clock tree                       buffers sized for their load                 clock network    4.44 mW
                                                                              to at most 8.2
u_ingest counters                beat counter, configuration counters and     under 0.05 mW    not measured
                                 bank state behind clock gates                                 alone
hold cells                       the engine loop under one gate               under 0.05 mW    3,051 to 1,420
                                                                                               cells
================================ ============================================ ================ ================

Macro clock gating. pyx_sram_256x64 and pyx_sram_256x128 clock their macro through a gate of their own, enabled by
macro_enable, the register that holds the request for the cycle in which the macro samples it. The gate's latch takes
macro_enable in the second half of that cycle, so the macro gets an edge in exactly the cycles in which ce_in is
high, and the read register still loads in the cycle after. test_enable opens the gate as it opens the wrapper's other
gates. At the rates above the clock pins draw 8 x 2.15 x 0.154 + 4 x 2.15 x 0.187 + 2 x 2.15 x 0.325 = 5.7 mW, and
with the leakage and the limits' macro power unchanged the memories come to about 13.6 mW. The flow keeps the gate
on the macro's clock path, as the section on clock trees describes.

Clock tree. Release 1.3.1's tree uses the builder's own choice, BUFx24, at every level, although most of those buffers
drive 3 to 30 fF (one to eight loads). Their internal power is 6.44 mW, and the switching power of the nets they
drive, 3.03 mW, is largely the input pins of the next BUFx24. The section on clock trees gives the sizes chosen, and each candidate tree was
judged against hold at FF at the tree stage before it was taken, since a smaller tree lengthens the part of the
clock path that two registers do not share.

u_ingest counters. The beat counter, the calibration pointer and noise counter, and the bank state (write bank, busy
flags and released groups) loaded through enable logic. They now sit behind three gates of their own (u_count_gate,
u_config_gate and u_bank_gate). The bank gate also opens while the core reset is asserted, so that the reset reaches
its registers. During a sweep only the beat counter loads, in every cycle, so the saving is small.

Hold cells. Release 1.3.1 has 3,051 hold cells (HB4xp67), which draw 0.16 mW in all. About 760 of them sit on direct
hops between the engine loop's stages, each of which has a clock gate of its own on a separate leaf of the trunk
(runs/p16_hold_cells.rst). The loop's gates are open in 61.5% of the workload's cycles, always together apart from the
first and last slots of a run of users.

Hold target. Release 2.0 holds hold at FF to +6 ps at sign-off, where release 1.3.1 reached +3.8 ps, since flat
timing of a top level is reported to read a block's hold 4 to 6 ps worse than the block alone. In release 1.3.1's
sign-off at FF, 8 endpoints had less than 6 ps of hold slack, 32 had 6 to 8 ps and 63 had 8 to 9 ps. The ECO stage's
hold margin rises from 5 to 9 ps for this, since release 1.3.1 ended 1.2 ps below that stage's margin at sign-off, so
about 100 endpoints of a tree like release 1.3.1's take a delay cell more. A delay cell gives 15 to 20 ps at FF, so
one cell serves each.

ECO stage
---------

flow/eco.tcl mends the last misses on the routed database as the flow variant eco, and sign-off and the hand-off
views read its result. It reads the final report's extracted parasitics, then constraints/flow.sdc, restarts global
routing incrementally from the stored guides, and makes these changes in order:

========================================= ==========================================================================
Change                                    Reason
========================================= ==========================================================================
BUFx12f per group of clock pins over      a leaf routed round a macro, or a trunk's far end, reaches its pins with a
50 ps at SS within 15 um, fed from the    slow edge; 50 ps at SS leaves room under the 60 ps limit at TT. Every
same net                                  clock pin counts, gates and macros too (run p21: a gate's pin at 104 ps)
BUFx2 on each port that meets no buffer   the chains are stitched after the flow buffers its ports
output buffers more than 3 um from their  the timing models leave out the wire from an output's buffer to its pin
pins moved to the core edge beside them
repair_design with a 10% slew margin,     sign-off's derated slews read a little higher than the flow's, and hold
then setup and hold repair (9 ps margin,  at FF is held to 6 ps at sign-off
delay cells allowed)
an HB4xp67 before each pin still under    repair_timing can leave a few endpoints (RSZ-0064)
9 ps with 150 ps of setup slack
after the route and its extraction, an    the new and moved nets have no extraction at the repair, and run p21 read
HB4xp67 before each pin still under 9 ps  1.28 ps after its route; only the nets of these cells are routed again
========================================= ==========================================================================

Only the new, resized and moved cells are legalised. The nets of those cells lose their wires, and so do nets whose
old wire ends on the edge of one of the router's tiles at a pin. The router takes such an end as the pin's connection
and stopped with DRT-1231 (a pin without an access point) on p11 and p12. The router's tiles are seven gcells wide and
start at the grid's origin in its first pass and two and five gcells to one side in the next two, so all three sets of
edges are searched. If the router still stops with DRT-1231, the named pin's net loses its wires too and the route
starts again, at most four times. A database in which no cell changed keeps its wires and is not routed again.

ECO beam_edge
-------------

Release 1.3 changed the report word's beam field (interface description, Report stream) by a functional ECO on
release 1.2's signed-off database. rtl/ and the flow scripts stayed as release 1.2 had them, so that make rebuilt that
database, and the new function was held in patches in eco/beam_edge/, which make applied to a copy:

=============== ==========================================================================================
Patch           Change
=============== ==========================================================================================
rtl.patch       S13 of pyx_engine_loop: the 26-bit sum and the limit
model.patch     the reference model's beam index, and its unit tests at both edges
cases.patch     the vector case beam_edge, and the expected words of the case extremes that the limit changes
bench.patch     the bench run beam_edge, which checks every word's beam field against angle and rate
=============== ==========================================================================================

The copy was made under build/, where the patches were applied without fuzz and the level's design description was
written from the copy. The level was signed off by signoff/pyxis_bt_beam_edge.toml, which took the limits, modes,
crossings, macros and bumps of pyxis_bt.

Commit 8b4f103 applied the four patches to rtl/, model/, tests/ and tb/ and removed the ECO level from make, CI and
sign-off, so the main line carries the limited beam index in its RTL. As an RTL change after freeze, it takes its
reason from the beam index rule of release 1.3's specification (Kalman engine). The rest of this section records how
release 1.3 made the change, and the files and make targets that it names are those of commit 602fd9a.

Changed registers
~~~~~~~~~~~~~~~~~

The change alters the next state of beam_s13[7:0] and of no other register. Release 1.3's ``make beam-edge-changed``
read both levels' RTL as synthesis reads it, paired the signals by name and let Yosys's equiv_simple prove each pair
equal while it assumed the others were. Of 35,689 pairs, 35,681 were proven and the 8 left were the bits of beam_s13.
The check failed when a level was compared with itself and when one more register was changed
(``make beam-edge-changed-selftest``). The patched RTL is written so that synthesis maps beam_s13 to plain
flip-flops, as before. Synthesis of the patched RTL gives 13,523 flip-flops, as release 1.2's does, but names 45 of
them differently: the S15 registers writeback_context and writeback_user hold the same bits as report_word, and
synthesis keeps the other name of each merged pair. The ECO's database kept release 1.2's names, and sign-off's
equivalence check paired those 45 with the new netlist's by function.

Patch of the cone
~~~~~~~~~~~~~~~~~

At beam_s13's inputs the frozen cone already forms m = B mod 256, where B = floor((a + r + 2^15) / 2^16) is the
unlimited beam index and lies between -256 and 256. In release 1.2's database that cone is 139 cells fed from 48
register outputs. The limit needs only three more bits, the signs of a and r and bit 22 of a:

============== ============== ============================================ =============================================
Signs of a, r  B              8'h7f where                                  8'h80 where
============== ============== ============================================ =============================================
none negative  0 to 256       m[7] = 1 (B = 128 to 255), or m = 0 and      never
                              a[22] = 1 (B = 256)
both negative  -256 to 0      never                                        m[7] = 0, except m = 0 with a[22] = 1 (B = 0)
one negative   -128 to 128    m = 128 and a[22] = 1 (B = 128)              never
============== ============== ============================================ =============================================

a[22] tells the two values of B that share an m. B = 256 needs a above 2^23 - 2^15, and B = 0 with both signs
negative needs a above -2^15, so a[22] is 1 in both. B = -256 needs a below -2^23 + 2^15, where a[22] is 0. With one
sign negative, B = 128 puts a above 2^23 - 2^15 or above -2^15, and B = -128 puts a below 2^15 or below
-2^23 + 2^15.

The ECO therefore kept the whole frozen cone and put the 8-bit limit of eco/beam_edge/beam_edge_patch.sv between
it and the D pins. Its inputs were the old D nets and the inverting outputs of context_s12's angle bits 23 and 22 and
rate bit 23. Synthesised alone, it was 17 cells, and the estimate before the run was:

====================== ===========================================================================================
Item                   Estimate
====================== ===========================================================================================
cells added            17 (1 AO21, 1 AO32, 1 INV, 1 NOR2, 1 NOR3, 7 OA21x2, 2 OAI21, 1 OR3, 2 OR4, all LVT)
cells removed          none, since the old cone still forms m
cells resized, moved   none
fillers displaced      about 30, by the new cells' sites
nets rerouted          about 30: the 17 new nets, the 8 old D nets and the 3 sign and bit 22 nets
beam_s13 timing        setup slack at SS from 156 to about 40 ps, hold slack at FF from 57 to about 25 ps, before
                       routing and without the new nets' wires
====================== ===========================================================================================

Runs p17 and p18 (runs/p17_beam_edge.rst) added the 17 cells, removed, resized and moved none, and took the sites of
28 fill and decap cells. The router touched 596 and 594 nets, far more than the estimate, because it kept working round
markers of the clock trunks' double spacing that it could not clear and that the LEF's rules do not make. Setup slack
at beam_s13 fell to about 9 ps in the stage's own session and the design's setup slack at sign-off from 21.2 to
15.2 ps, at SS in mode func.

Copying the patched netlist's own cone into the database was tried as well. Its 156 cells share 19 with the frozen
cone, so it would add 133 cells and remove 113.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

eco/beam_edge/eco.tcl ran as the flow variant beam_edge on the ECO stage's 6_final.odb of release 1.2 (``make
eco-beam-edge``). eco/beam_edge/patch.py read the database and the patch netlist, named the new cells and nets
eco_beam_edge_N, and put each cell into a run of fill sites in a row near its pins, so that only those fill and decap
cells gave way. Every other cell stayed LOCKED through detailed placement and got its status back after it. Global
routing restarted incrementally, and only the nets whose pins changed lost their wires before the router ran. The fill
and decap cells were taken out before routing and put back after it, as in the flow and the ECO stage. The same gaps
then got the same cells and names, and the stage listed every fill cell that differed from the start. A DRT-1231 stop
was handled as in the ECO stage. The stage then wrote the final report and the GDS. No flop was added, so the scan
chains and the clock tree stayed as they were.

The level's own targets, in its [frozen] table and goals, were:

====================== ===========================================================================================
Item                   Target
====================== ===========================================================================================
pins, pin order        unchanged, so its abstract equals release 1.2's byte for byte
outline                unchanged
placement              no cell of release 1.2 moved or removed (fill and decap cells are not counted)
clock tree             unchanged
cells added            at most 300
cells removed, moved   none
and resized
nets rerouted          at most 1,000
every other check      passes at the limits of pyxis_bt
====================== ===========================================================================================

Reduced stack
-------------

flow/platform/make_platform.tcl builds the seven-metal platform under build/platform/asap7_m7 from the installed asap7
platform at build time. It removes M8, M9, V7, V8 and V9, and every via and via rule that uses them, from the
technology LEF, the track list, the RC settings and the extraction rules. The Pad layer is removed as well. It joins the
stack only through V9, and with Pad kept but V9 gone, OpenROAD took Pad as the routing level above M7 and parasitic
extraction stopped with a segmentation fault. The extraction rules list their layers by position, so their layer count
falls from 10 to 7 with the removed sections. That count is the only line that changes rather than disappears.
Every other file of the platform, including the KLayout layer map and DRC deck, is used unchanged.

scripts/check_platform.py compares every file of the reduced platform with the kit's and passes only if each difference
is the removal of a line that belongs to a removed layer, via or via rule, or the layer count above.
scripts/check_gds_layers.py fails if the GDS holds any shape on any datatype of M8, M9, V7, V8 or V9, taking the
layer numbers from the kit's layer map.

Power estimate
--------------

make power-estimate gives the power of a database on the workload at the typical corner, so that a change of the
clock tree or the RTL can be judged at the tree stage without a routed run. It reads the database in POWER_ODB (the
tree stage's by default), the Liberty of the cells and macros that sign-off's power check reads, the functional
constraints and the activity file that the power check writes (POWER_ACTIVITY, by default that of the last sign-off
run). Parasitics come from POWER_SPEF when it is given and are otherwise estimated from the placement, with the clock
wires on M5 as at the tree stage. Pins take the file's activity by name. On the clock network only the ports and the
gate outputs keep their own, and every other pin takes the activity of the pin that drives its net, so that a macro
moved behind a new gate is clocked at that gate's rate. A gate output that the file does not name pulses once in each
cycle in which its enable is high. For an enable of duty d, read at its source through any buffers and inverters, and
a clock period T, it has a density of 2d/T and a duty of d/2. The estimate stops when the activity file is missing,
when it names no pin of the database, or when it names neither a gate's output nor the source of its enable. A new
synthesis gives the old names of generated cells to other cells, and only the clock network, the registers and the
ports then keep the workload's activity. The mismatched nets show how far this goes. On release 1.3.1's final database
with its extracted parasitics the estimate gives 63.53 mW against sign-off's 63.60 mW, with the clock network at
10.23 mW in both. The difference lies in the macros' read data and the registers that take it, which OpenSTA leaves
without activity while clocks are defined. On the same release's tree-stage database it gives 63.72 mW, 10.41 mW of it
in the clock network. make power-estimate-selftest expects the estimate to fail on a missing and on an empty activity
file.

======================== ==============================================================================================
Output line              Content
======================== ==============================================================================================
ESTIMATE                 the database, whether its clock tree is built, and the parasitics read
ACTIVITY file            the activity file
ACTIVITY named           connected pins and ports that the file names
ACTIVITY nets_compared   nets with two or more named pins
ACTIVITY nets_mismatched those of them whose named pins disagree
ACTIVITY pins            connected pins and ports of the database
ACTIVITY annotated       pins whose activity is the file's
ACTIVITY derived         clock network pins given the activity of their driver or of a gate's enable
ACTIVITY tool            pins left with the tool's own activity, in all and by origin (clock, propagated, constant,
                         unknown)
POWER total_mw           every group, with the limits' macro power
POWER clock_mw           report_power's clock group, every instance whose outputs are all on the clock network (tree
                         buffers and inverters, the builder's dummy loads, clock gates). Sign-off's clock_power_mw
                         takes an instance when any of its outputs carries a clock, which selects the same cells here
POWER sequential_mw      registers
POWER combinational_mw   other standard cells
POWER macro_mw           the 14 macros, with the limits' macro power
POWER leakage_mw         leakage of every cell, without the limits' macro power
CLOCK buffers            buffers and inverters of the clock network that drive a net, by cell
CLOCK loads              the tree builder's dummy loads, by cell
CLOCK gates              clock gates on the network
POWER-ESTIMATE DONE      the last line, printed only when every step ran
======================== ==============================================================================================

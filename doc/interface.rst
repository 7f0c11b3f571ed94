Pyxis-BT interface
==================

Pyxis-BT takes per-user beam-pair responses on the measurement stream (core_clk) and returns one report word per user
and axis on the report stream (sched_clk). Both streams follow AXI4-Stream: a beat or word transfers at a rising clock
edge where tvalid and tready are both high. This page gives everything that is visible at the ports. The internal
structure is in the specification.

Ports
-----

======================= ===== ===== ========== ====== ==================================================================
Port                    Dir   Width Clock      Edge   Function
======================= ===== ===== ========== ====== ==================================================================
core_clk                in    1                south  engine clock, 1.250 ns
sched_clk               in    1                south  report clock, 1.876 ns, asynchronous to core_clk
core_rst_n              in    1     async      south  core reset, active low
sched_rst_n             in    1     async      south  report reset, active low
meas_tdata              in    64    core_clk   west   measurement beat
meas_tvalid             in    1     core_clk   west   beat valid
meas_tlast              in    1     core_clk   west   last beat of a packet
meas_tuser              in    1     core_clk   west   on the first beat of a packet: 1 for configuration, 0 for a sweep
meas_tready             out   1     core_clk   west   beat accepted, from a register
rpt_tdata               out   64    sched_clk  east   report word, from a register
rpt_tvalid              out   1     sched_clk  east   word valid, from a register
rpt_tlast               out   1     sched_clk  east   last word of a sweep, or the closing word
rpt_tready              in    1     sched_clk  east   sink ready
scan_en                 in    1     both       south  scan shift enable, 0 in functional mode
scan_in                 in    8     both       south  scan chain inputs
scan_out                out   8     both       south  scan chain outputs
======================= ===== ===== ========== ====== ==================================================================

Every input except rpt_tready is registered on entry, and every output comes from a register. rpt_tready drives the
report output register's load enable and the FIFO read directly, so the stream can move one word every sched_clk cycle.
meas_tuser is read only on the first beat of a packet.

Measurement stream
------------------

A packet is a run of beats that ends with meas_tlast. Its first beat's meas_tuser selects a sweep packet (0) or a
configuration packet (1).

Sweep packet
~~~~~~~~~~~~

Beat n of a sweep carries pair n mod 4 of user n div 4, so each user takes four beats, pairs 0 to 3. Pairs 0 and 1
measure azimuth and pairs 2 and 3 elevation. A sweep holds 1 to 256 users and normally ends with meas_tlast on pair 3 of
its last user.

======== ============ ===============================================
Bits     Field        Format
======== ============ ===============================================
15:0     a_i          beam A in-phase, signed 16 bits
31:16    a_q          beam A quadrature, signed 16 bits
47:32    b_i          beam B in-phase, signed 16 bits
63:48    b_q          beam B quadrature, signed 16 bits
======== ============ ===============================================

Malformed sweeps are handled as follows.

* meas_tlast on a beat other than pair 3 ends the sweep after its last complete user. The beats of the incomplete user
  are discarded. A sweep with no complete user is discarded whole and produces no report.
* A sweep that reaches 1,024 beats without meas_tlast ends with user 255. The following beats, up to and including the
  next meas_tlast, are accepted and discarded.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The first beat is a header. Bits 63:56 give the kind. The other header bits are ignored, but for the calibration
header's pair and first user. A packet of any other kind is accepted and discarded.

======== ================== =======================================================================================
Kind     Name               Header fields and data beats
======== ================== =======================================================================================
8'h01    calibration        header bits 49:48 pair, bits 39:32 first user. Data beat k (k = 1, 2, ...) is the
                            calibration word of that pair for user first + k - 1. Beats for users past 255 are
                            discarded. A header alone changes nothing.
8'h02    noise terms        exactly three data beats, given below. A packet of any other length is discarded whole
                            and changes nothing.
======== ================== =======================================================================================

Calibration word:

======== ============ =========================================================================
Bits     Field        Format
======== ============ =========================================================================
15:0     weight_i     weight applied to beam B, in-phase, signed, 14 fraction bits (1.0 = 16384)
31:16    weight_q     weight, quadrature, signed, 14 fraction bits
47:32    slope        signed, 12 fraction bits, beams per unit ratio
63:48    offset       signed, 8 fraction bits, beams
======== ============ =========================================================================

Noise-term beats. R, q0 and q1 are unsigned with 20 fraction bits, in beam squared (R, q0) and beam squared per sweep
squared (q1).

====== ======== ============================== =================
Beat   Bits     Field                          Default
====== ======== ============================== =================
1      15:0     R of pair 0                    2621
1      31:16    R of pair 1                    2621
1      47:32    R of pair 2                    2621
1      63:48    R of pair 3                    2621
2      15:0     q0 of azimuth                  64
2      31:16    q1 of azimuth                  16
2      47:32    q0 of elevation                64
2      63:48    q1 of elevation                16
3      3:0      gate term 0 shift k0           7
3      4        gate term 0 enable             1
3      11:8     gate term 1 shift k1           4
3      12       gate term 1 enable             1
====== ======== ============================== =================

The gate threshold is gamma = en0 * 2^(k0 - 4) + en1 * 2^(k1 - 4). The defaults give gamma = 9. Other bits of beat 3
are ignored. The defaults apply after every core reset.

Ordering of configuration against measurements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet waits at its header beat, with meas_tready low, until every sweep accepted before it has been
processed and written back to the track stores. It then applies, so it acts on every later measurement and on none
before it. Within a calibration packet, a later beat for the same user and pair cannot occur. Of two configuration
packets, the later one's values stand. The wait costs about one sweep of engine time.

Calibration words and noise terms are cleared to their defaults by a core reset. The source must send its configuration
again after one.

Report stream
-------------

After the second update of each axis, the block sends one report word. A group of 16 users gives its 16 azimuth words,
then its 16 elevation words, in user order. Users past the end of a sweep give no word. Their contexts, age included,
are not updated. The last word of a sweep, the elevation word of its last user, carries rpt_tlast.

======== ============ ==================================================================================
Bits     Field        Format
======== ============ ==================================================================================
23:0     angle        track angle after the update, signed, 16 fraction bits, beams
39:24    rate         track rate, bits 23:8 of the stored rate (signed, 8 fraction bits, beams per sweep)
47:40    beam         predicted beam index, (angle + rate + 2^15) >> 16, held at -128 and 127 (from release 1.3)
53:48    age          sweeps since the axis last accepted a measurement, limited to 63
54       gate         1 if the axis' second update passed the innovation gate
55       axis         0 azimuth, 1 elevation
63:56    user         user number in the sweep
======== ============ ==================================================================================

The beam field is the predicted angle (angle plus the stored rate) rounded to the nearest beam, as an 8-bit two's
complement index into the codebook. The sum s = angle + rate + 2^15 is formed without overflow. The field is 8'h7f
where s is at least 128 x 2^16, 8'h80 where s is below -128 x 2^16, and bits 23:16 of s otherwise. The rate here is
the stored rate with all 24 bits, of which the rate field carries the top 16, so a sink that forms the index from the
two fields can be one beam off where the sum lies near a boundary.

Release 1.2 and earlier take bits 23:16 of s modulo 2^24 without the limit. A track whose sum reaches 128 beams then
reports 8'h80, the opposite edge (angle 127.6 beams with rate 0 already does), and one whose sum falls below -128
beams reports 8'h7f. The other fields are the same in both releases.

Closing word
~~~~~~~~~~~~

A closing word has rpt_tdata equal to zero and rpt_tlast high. It is an azimuth word with tlast, which a complete sweep
never produces, so a sink takes it as the end of an aborted sweep. A sink with no open packet ignores it. The block sends
a closing word in two cases.

* After every report reset (sched_rst_n alone or with core_rst_n), as the first word.
* After a core reset alone, if the last word written before it had no tlast. It is written as soon as the FIFO has a
  free entry and before any word of a later sweep.

A closing word still waiting when a report reset comes is dropped, and the report reset's closing word takes its place.

Flow control
------------

meas_tready is low in these cases.

* From the second core_clk edge at which core_rst_n is low, through the store initialisation after release: the 261st
  core_clk edge at which core_rst_n is high is the first that can take a beat (one later if the release falls in the
  synchroniser's window).
* While the next group of the bank being written is still held by the sweep that the engine is reading.
* At the last beat of a sweep, until the engine has finished reading the earlier sweep in the same bank.
* While a configuration packet waits for the engine to become idle.
* For a few cycles after a stall, while its two-beat skid buffer refills.
* While the queue of six measurement writes is full and its oldest entry waits.

With meas_tvalid high and rpt_tready high throughout, back-to-back 256-user sweeps are accepted at one beat per core_clk
cycle, 1,024 cycles a sweep, and meas_tready stays high in steady state. Sweeps of one size in whole groups run at the
same rate, except one-group sweeps back to back, which lose up to two cycles a sweep. A partial group takes the engine
64 cycles, so sweeps that end inside a group run at 64 cycles a group. Where whole-group sizes alternate between two
values, the port loses at most two cycles a sweep (bench run alternating: 27 cycles in 19 sweeps of 256 and 16 users,
none in 19 sweeps of 256 and 32). A sweep's last beat still waits until the engine has finished the sweep two before
it, so a short sweep that follows another short one after a long one waits for the rest of the long one. The engine starts a group of 16 users only when
the 64-word report FIFO can take all of the group's words, so it never stalls inside a group. A long stall of the sink
therefore stops the engine at a group boundary, then the ingest, then the source.

Resets
------

Both resets are asynchronous at the port. Each is synchronised to its own clock for assertion and release, so the logic
enters and leaves reset on a clock edge. Both clocks must run during a reset. The minimum lengths hold at the periods of
the port table.

============================== ================================ =====================================================
Event                          Minimum length                   Effect
============================== ================================ =====================================================
core_rst_n low alone           4 core_clk cycles                Engine, combiner and ingest are reset, the
                                                                calibration and track stores and the noise terms
                                                                return to their defaults. The report FIFO keeps
                                                                its words and goes on draining.
sched_rst_n low alone          6 sched_clk cycles               The report FIFO and its write side are cleared. Words
                                                                produced meanwhile are dropped, and output resumes
                                                                with the next sweep, after a closing word.
both low together              8 sched_clk cycles of overlap    Everything above, and the ingest's record of an open
                                                                packet is cleared.
============================== ================================ =====================================================

Core reset
~~~~~~~~~~

meas_tready is low after the second core_clk rising edge at which core_rst_n is low, so a beat can still transfer at
the first two edges. The rest of the core domain enters reset two edges later. A beat accepted in those edges belongs to a
packet that the reset cuts, and is lost with it. After release the engine rewrites all 256 words of every calibration and
track store with the defaults (unity weight, slope 4096, offset 0, angle 0, rate 0, P00 = 2^23, P01 = 0, P11 = 2^20,
age 255), and meas_tready rises when it is done.

The ingest keeps a record of whether the source is inside a packet (a beat without tlast has been accepted since the
last tlast). A core reset alone does not clear it. If it is set when the core reset ends, the ingest accepts and
discards beats up to and including the next meas_tlast, then takes the next packet whole. If it is clear, the first packet
after the reset is taken whole. Only a reset of both domains together clears the record, and the source must then start
at a packet boundary. Resets that overlap by less than eight sched_clk cycles may leave the record set or clear it, so
the source then starts with a one-beat packet, which is discarded in either case.

The report FIFO and its pointers are not reset by core_rst_n. Words written before the reset drain unchanged, and
rpt_tvalid never falls without a handshake. A sweep cut by the reset is ended by a closing word (see Closing word).

Report reset
~~~~~~~~~~~~

rpt_tvalid is low after the second sched_clk rising edge at which sched_rst_n is low. The FIFO's read side resets two
edges later, and its write side (on core_clk) follows through a synchronised copy of the report reset, so the FIFO
pointers are cleared on both sides before either leaves reset. When the report reset ends, the first word offered is a
closing word. The write side drops report words from the engine until the first word of a sweep (user 0, azimuth), so
output resumes at a sweep boundary. The engine is not reset and keeps its state.

Collisions and order
--------------------

============================================================ ==========================================================
Case                                                         Outcome
============================================================ ==========================================================
Engine read and ingest write of the same measurement buffer  The engine's read goes first. The write waits in a queue
macro in one cycle                                           of six and lands in order after the writes queued
                                                             before it, while later beats go to the other macros. The
                                                             port is not slowed while the queue has room.
Ingest write to an address that the queue still holds        The write joins the queue behind the older one, so the
                                                             later write stands.
Engine read of a user whose write is still queued            Cannot occur. A group starts only when no queued write
                                                             falls in it.
Ingest write to a group that the engine has not yet read     The write waits until the engine has read that group of
                                                             the older sweep in the bank.
Last beat of a sweep into a bank whose earlier sweep is      The beat waits until the engine has finished that sweep,
still being read                                             so every sweep is processed whole and in order.
Track store read and write                                   Reads and writes fall in different quarters of every
                                                             64-slot group, so they never meet.
Configuration packet and measurements in flight              The packet waits until every earlier sweep is written
                                                             back, then applies before any later sweep.
Two writes of the same configuration item                    The later packet's value stands.
Report FIFO full                                             Cannot be reached by report words. A group starts only
                                                             with room for all its words, counting a pending
                                                             closing word. The closing word itself waits for a free
                                                             entry.
Report FIFO empty                                            rpt_tvalid is low.
Core reset and report reset at any relative time             Each follows its own row of the reset table. Neither
                                                             repeats a word, and only the report reset drops words
                                                             already written, as its row says.
============================================================ ==========================================================

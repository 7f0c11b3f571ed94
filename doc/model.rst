Reference model
===============

The reference model (model/pyxis_bt_model.py) computes, bit for bit, the report words that Pyxis-BT sends for a
measurement stream. It follows the arithmetic of the specification and the packet rules of the interface description,
and it runs on Python 3.11 with the standard library only.

The model works at packet level. It parses every beat, applies calibration and noise packets in stream order, and
processes a sweep when its last beat arrives. Because a configuration packet waits in the block until every earlier
sweep is written back, this order gives the same words as the hardware. The model has no cycles, backpressure, report
FIFO or clock crossings. A reset is a call between two beats.

Coverage
--------

* Packet parsing, with every malformed case of the interface description, and the open-packet record that a core reset
  alone leaves set.
* Calibration words and noise terms, with their defaults after a core reset.
* The combiner (steps 1 to 5) and the reciprocal table.
* The four scalar updates of each user (predict on the first update of an axis, the gate with the age-255 rule, gain,
  update and age).
* The report words in group order, with rpt_tlast on the last word of a sweep, and the closing word.

Functions
---------

The functions below take and return Python integers. The helpers asr, sat_s and sat_u are the specification's.

======================================== ==================================== ===============================================
Function                                 Arguments                            Result
======================================== ==================================== ===============================================
combiner(beat, calibration)              beat as received, calibration word   z, signed, 16 fraction bits
combiner_stages(beat, calibration)       as above                             every value of steps 1 to 5
update(context, z, pair, config)         Context, z, pair 0 to 3, NoiseTerms  new Context and accept
update_stages(context, z, pair, config)  as above                             predicted context, y, S, e, i, K0, K1, updated
                                                                              context, G, accept and the selected context
gain_reciprocal(S, table)                S and RECIP                          e, i and the gain's reciprocal s
report_word(user, axis, context, accept) context after the second update      rpt_tdata
closing_word()                                                                Report(tlast=1, tdata=0)
Context.word(), Context.from_word(word)                                       track store word (128 bits)
NoiseTerms.from_beats(beats)             the three data beats                 noise terms
PyxisBT().run(beats)                     list of (tuser, tlast, tdata)        list of Report(tlast, tdata)
PyxisBT.reset_core(), reset_both()                                            core reset alone, or both resets
======================================== ==================================== ===============================================

A new PyxisBT object is in the state after both resets, with no closing word in its output. reset_both() adds the
closing word that the report side sends first.

Running
-------

Commands run from the top of the checkout.

=============================================== =====================================================================
Command                                         Purpose
=============================================== =====================================================================
``python3 model/make_cases.py``                 writes the vector cases in tests/cases (described there)
``python3 model/make_cases.py --check``         fails if a committed case differs from the generator's output
``python3 -m pytest tests/test_model.py``       hand-computed values, limit corners, packet rules, cases up to date
``python3 model/study_reciprocal.py``           the reciprocal study below
=============================================== =====================================================================

Readings
--------

The model takes these readings where the specification leaves room.

================================================== =================================================================
Point                                              Reading
================================================== =================================================================
gate bit of the report word                        accept of the second update, so an update accepted by the
                                                   age-255 rule reports 1
age compared with 255 in the gate                  the age of the context entering the update, which for pairs 1
                                                   and 3 is the age after the first update
rate in the beam index                             the context's 24-bit rate, not the 16-bit rate field of the word
calibration data beats                             each beat is written when it arrives, with no length check
noise packet of the header alone                   discarded, as for every length other than four beats
================================================== =================================================================

Reciprocal table size
---------------------

The study (model/study_reciprocal.py) runs the fixed-point data path with reciprocal tables of 6, 7, 8 and 9 index bits,
used by both the combiner and the engine, against a floating-point Kalman filter with the same predict, gate and age
rules. The engine's gain takes 2^16 - 1 - f below m = 1 + 2^-8 with every table size (specification, Reciprocal
table). The floating-point filter takes its angle from the same beats and calibration words, without rounding or
limits. The tracks are four synthetic scenes of 256 users from the generator of the vector cases, without the users far
from boresight, under the default noise terms. The error is the filtered angle of each axis after its second update
against the true angle, over sweeps 4 to 19. A track counts as lost once it is a beam or more off, and the RMS figures
use only the tracks that no filter lost.

Result of ``python3 model/study_reciprocal.py`` (2,029 of 2,048 tracks held by every filter):

================= =========== ================= ======================
Filter            Tracks lost RMS error (beams) RMS from float (beams)
================= =========== ================= ======================
one measurement               0.06313
floating point    18          0.01656           0
6-bit table       15          0.01655           0.00142
7-bit table       19          0.01666           0.00098
8-bit table       16          0.01655           0.00089
9-bit table       18          0.01660           0.00070
================= =========== ================= ======================

Every table size tracks within the measurement noise, at about a quarter of the single-measurement error, and the
distance from the floating-point filter falls with the table's precision. The counts of lost tracks differ by a few
tracks in which one gate decision falls the other way. The study was run once, with the seeds of the vector cases, and
no other seeds were tried. A table of 8 bits costs about 256 x 16 bits of logic in each unit.

The lost tracks do not depend on the table. An interference outlier in the first two sweeps of a track passes the
gate, which is still wide after acquisition, and its correction sets a wrong rate. The gate then rejects the next
measurements, the rate is never corrected, and the track coasts until its age reaches 255, when it is acquired again
from rate 0 and the default covariance.

Gain near a power of two
------------------------

An acquisition's S lies just above a power of two, where the table alone is 2^-9 off, and its innovation is ungated.
``python3 model/study_reciprocal.py --gain`` measures the gain's reciprocal over m and takes, for three gains, the
acquisition of a still user from the default covariance at every beam of the codebook with an exact measurement, and
then ten scenes of 128 moving tracks. Each track starts unacquired at an angle drawn evenly from -110 to +110 beams,
moves at a rate drawn evenly from -0.3 to +0.3 beam a sweep, and sees noise drawn evenly from -0.08 to +0.08 beam on
each pair, under the default noise terms, for 40 sweeps. A track is lost when its beam index is more than one off the
true beam in any sweep from the ninth.

============================ ========================== ==================== ===========
Gain                         Worst first error (beams)  Second measurement   Tracks lost
============================ ========================== ==================== ===========
table alone (release 2.0)    0.2500                     fails the gate       72
2^16 - 1 - f near m = 1      0.0410                     passes               0
exact P / S                  0.0391                     passes               0
============================ ========================== ==================== ===========

The reciprocal's relative error is at most 2^-15.0 for m below 1 + 2^-8 and 2^-9.0 above it, largest just above
m = 1 + 2^-8. The first error of an exact gain is R / S of the measurement, about 0.04 beam at the codebook's edge, and
the block's arithmetic adds 0.002 beam to it. With the table alone, the acquisition's error becomes a false rate in the next
sweep, which the gate then holds.

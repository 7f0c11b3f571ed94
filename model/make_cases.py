import argparse
import cmath
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

from pyxis_bt_model import (
    DEFAULT_CALIBRATION,
    GROUP_USERS,
    PAIRS,
    SWEEP_BEATS_MAX,
    USERS,
    NoiseTerms,
    PyxisBT,
    beat_word,
    calibration_packet,
    calibration_word,
    expect_lines,
    noise_packet,
    packet,
    sat_s,
    signed_field,
    stim_lines,
    sweep_packet,
    update,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

ARRAY_ELEMENTS = 16
NOISE_SIGMA = 120.0
OUTLIER_RATE = 0.02
FAR_USER_RATE = 0.02
NEAR_USER_RATE = 0.04
BORESIGHT_HALF_SPACING = 0.2827


def pattern(offset):
    # array factor of a uniform line array, offset in beams
    if abs(offset) < 1e-9:
        return 1.0
    return math.sin(math.pi * offset) / (ARRAY_ELEMENTS * math.sin(math.pi * offset / ARRAY_ELEMENTS))


def pair_ratio(t, half_spacing):
    gain_a = pattern(t - half_spacing)
    gain_b = pattern(t + half_spacing)
    return (gain_a - gain_b) / (gain_a + gain_b)


def fitted_slope(half_spacing):
    points = [k / 40 - 0.25 for k in range(21)]
    ratios = [pair_ratio(t, half_spacing) for t in points]
    return sum(t * r for t, r in zip(points, ratios)) / sum(r * r for r in ratios)


def quantise(value):
    return min(max(round(value), -32768), 32767)


class Pair:

    def __init__(self, rng, centre, boresight=False):
        self.centre = centre
        self.half_spacing = rng.uniform(0.46, 0.54)
        self.error = rng.uniform(0.88, 1.12) * cmath.exp(1j * rng.uniform(-0.6, 0.6))

        # a front end that matches the default calibration (unity weight, slope 1, offset 0)
        if boresight:
            self.half_spacing = BORESIGHT_HALF_SPACING
            self.error = 1
        weight = 1 / self.error
        slope = fitted_slope(self.half_spacing)
        self.calibration = calibration_word(
            round(16384 * weight.real),
            round(16384 * weight.imag),
            round(4096 * slope),
            round(256 * centre),
        )


class User:

    def __init__(self, rng, boresight=False, far_rate=FAR_USER_RATE):
        azimuth = rng.uniform(-20, 20)
        if rng.random() < far_rate:
            azimuth = rng.choice((-1, 1)) * rng.uniform(27, 40)
        elevation = rng.uniform(-6, 6)
        if boresight:
            azimuth = rng.uniform(-0.3, 0.3)
            elevation = rng.uniform(-0.3, 0.3)
        self.angle = [azimuth, elevation]
        self.rate = [rng.uniform(-0.04, 0.04), rng.uniform(-0.02, 0.02)]
        self.amplitude = math.exp(rng.uniform(math.log(1500), math.log(12000)))
        if rng.random() < NEAR_USER_RATE:
            self.amplitude = rng.uniform(30000, 60000)
        self.pairs = []
        for axis in range(2):
            if boresight:
                self.pairs += [Pair(rng, 0, boresight), Pair(rng, 0, boresight)]
                continue
            middle = round(self.angle[axis] * 8) / 8
            self.pairs.append(Pair(rng, middle - 0.25))
            self.pairs.append(Pair(rng, middle + 0.25))


class Scene:

    def __init__(self, seed, users=USERS, boresight=False, far_rate=FAR_USER_RATE):
        self.rng = random.Random(seed)
        self.users = [User(self.rng, boresight, far_rate) for _ in range(users)]

    def calibration(self, pair):
        return [user.pairs[pair].calibration for user in self.users]

    def noise(self):
        return complex(self.rng.gauss(0, NOISE_SIGMA), self.rng.gauss(0, NOISE_SIGMA))

    def responses(self, user):
        rng = self.rng
        fading = 10 ** (rng.uniform(-1, 1) / 20)
        channel = user.amplitude * fading * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        words = []
        for pair_number, pair in enumerate(user.pairs):
            t = user.angle[pair_number // 2] - pair.centre
            beam_a = channel * pattern(t - pair.half_spacing) + self.noise()
            beam_b = pair.error * channel * pattern(t + pair.half_spacing) + self.noise()

            # interference on one beam of the pair
            if rng.random() < OUTLIER_RATE:
                interferer = user.amplitude * rng.uniform(0.3, 1.0) * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
                if rng.random() < 0.5:
                    beam_a += interferer
                else:
                    beam_b += interferer

            words.append(beat_word(quantise(beam_a.real), quantise(beam_a.imag),
                                   quantise(beam_b.real), quantise(beam_b.imag)))
        return words

    def sweep(self, users=None):
        count = len(self.users) if users is None else users
        words = []
        for user in self.users[:count]:
            words += self.responses(user)
        self.advance()
        return words

    def advance(self):
        for user in self.users:
            for axis in range(2):
                user.angle[axis] += user.rate[axis]
                user.rate[axis] += self.rng.gauss(0, 0.002)


def moved_offset(word, delta):
    offset = (word >> 48) + delta
    return word & (1 << 48) - 1 | (offset & 0xFFFF) << 48


def configured(scene, noise=None):
    beats = []
    for pair in range(4):
        beats += calibration_packet(pair, 0, scene.calibration(pair))
    beats += noise_packet(noise or NoiseTerms())
    return beats


# cases

def case_workload():
    scene = Scene(101)
    noise = NoiseTerms(r=(2300, 2300, 2900, 2900), q0=(64, 80), q1=(16, 12))
    beats = configured(scene, noise)
    for _ in range(10):
        beats += sweep_packet(scene.sweep())
    return beats


def case_config():
    scene = Scene(202, users=64)
    beats = configured(scene)
    beats += sweep_packet(scene.sweep())
    beats += sweep_packet(scene.sweep())

    # tight gate, gamma = 1
    beats += noise_packet(NoiseTerms(en0=0, k1=4))
    beats += sweep_packet(scene.sweep())

    # pair 1 offset moved by 0.3 beams for users 0 to 31
    moved = [moved_offset(word, 77) for word in scene.calibration(1)[:32]]
    beats += calibration_packet(1, 0, moved)
    beats += sweep_packet(scene.sweep())

    # gate off for two sweeps
    beats += noise_packet(NoiseTerms(en0=0, en1=0))
    beats += sweep_packet(scene.sweep())
    beats += sweep_packet(scene.sweep())

    # wide gate and larger noise terms, pair 1 restored
    beats += noise_packet(NoiseTerms(r=(9000, 9000, 6000, 6000), q0=(400, 400), q1=(100, 100), k0=9, k1=6))
    beats += calibration_packet(1, 0, scene.calibration(1)[:32])
    beats += sweep_packet(scene.sweep())

    # pair 2 weights rotated by 90 degrees for users 10 to 20
    rotated = []
    for word in scene.calibration(2)[10:21]:
        weight_i = word & 0xFFFF
        weight_q = word >> 16 & 0xFFFF
        rotated.append(word & ~0xFFFFFFFF | ((-weight_q) & 0xFFFF) | weight_i << 16)
    beats += calibration_packet(2, 10, rotated)
    beats += sweep_packet(scene.sweep())

    # small measurement noise
    beats += noise_packet(NoiseTerms(r=(500, 500, 500, 500)))
    beats += sweep_packet(scene.sweep())
    return beats


def case_malformed():
    scene = Scene(303)
    beats = configured(scene)
    beats += sweep_packet(scene.sweep(32))

    # unknown kind carrying a tight gate
    tight = NoiseTerms(r=(0, 0, 0, 0), en0=0, en1=0).beats()
    beats += packet(1, [0x03 << 56] + tight)

    # noise packets of 3, 5 and 1 beats
    beats += packet(1, [0x02 << 56] + tight[:2])
    beats += packet(1, [0x02 << 56] + tight + [tight[2]])
    beats += packet(1, [0x02 << 56])
    beats += sweep_packet(scene.sweep(32))

    # calibration from user 250 with ten words, offset moved by 2 beams
    words = [moved_offset(word, 512) for word in scene.calibration(3)[250:]] + [DEFAULT_CALIBRATION] * 4
    beats += calibration_packet(3, 250, words)

    # header-only calibration
    beats += calibration_packet(0, 0, [])

    # tlast two beats into user 20
    beats += sweep_packet(scene.sweep(21)[:82])

    # no complete user
    beats += sweep_packet(scene.sweep(1)[:3])

    # 1,030 beats
    full = scene.sweep()
    beats += sweep_packet(full + full[:6])

    # tuser on beat 5 of a sweep and on a calibration data beat
    sweep = sweep_packet(scene.sweep(16))
    sweep[5] = (1,) + sweep[5][1:]
    beats += sweep
    calibration = calibration_packet(0, 0, scene.calibration(0)[:4])
    calibration[2] = (1,) + calibration[2][1:]
    beats += calibration
    beats += sweep_packet(scene.sweep(32))
    return beats


def case_short():
    scene = Scene(404)
    beats = configured(scene)
    for users in (1, 2, 15, 16, 17, 255, 256, 1, 1, 256):
        beats += sweep_packet(scene.sweep(users))
    return beats


def case_post():
    scene = Scene(505, users=20, boresight=True)
    return sweep_packet(scene.sweep()) + sweep_packet(scene.sweep())


def first_user_offsets(offsets):
    beats = []
    for pair, offset in enumerate(offsets):
        beats += calibration_packet(pair, 0, [calibration_word(16384, 0, 32767, offset)])
    return beats


def engine_limits():
    full = 32767
    least = -32768
    quiet = beat_word(0, 0, 0, 0)
    above = beat_word(1000, 0, -999, 0)
    below = beat_word(-999, 0, 1000, 0)

    # user 0 acquires at -128 beams in azimuth and +128 in elevation, then coasts with the gate closed
    beats = first_user_offsets((least, least, full, full))
    beats += noise_packet(NoiseTerms(q1=(65535, 65535), en0=0, en1=0))
    for _ in range(241):
        beats += sweep_packet([quiet] * 4)

    # P11 leaves the acquisition at 1.0 and grows by q1 = 1/16 a sweep, so only the 241st predict after it
    # passes 16, at age 240. R = 0 on the second pair then empties P00 and P01 and leaves P11 near 12.
    beats += noise_packet(NoiseTerms(r=(2250, 0, 2250, 0), q1=(65535, 65535), k0=15, k1=15))
    beats += sweep_packet([quiet] * 4)

    # jump to the opposite full-scale angle: both updates of an axis now correct the rate by about 2/3 of a
    # limited innovation, which together pass the rate limit
    beats += first_user_offsets((full, full, least, least))
    for _ in range(3):
        beats += sweep_packet([above, above, below, below])
    beats += noise_packet(NoiseTerms())
    return beats


def case_extremes():
    scene = Scene(606, users=16)
    full = 32767
    least = -32768

    calibration = [
        calibration_word(16384, 0, 4096, 0),
        calibration_word(16384, 0, 4096, 0),
        calibration_word(least, 0, 4096, 0),
        calibration_word(least, least, 4096, 0),
        calibration_word(16384, 0, full, full),
        calibration_word(16384, 0, least, least),
        calibration_word(16384, 0, full, 0),
        calibration_word(16384, 0, 4096, 0),
    ]
    responses = [
        beat_word(0, 0, 0, 0),
        beat_word(1000, -700, -1000, 700),
        beat_word(full, least, least, full),
        beat_word(least, full, least, full),
        beat_word(full, full, 0, 0),
        beat_word(0, 0, full, full),
        beat_word(1000, 0, -999, 0),
        beat_word(1, 0, 0, 0),
    ]

    beats = configured(scene)
    beats += engine_limits()

    # corners on users 0 to 7 of every pair
    for pair in range(4):
        beats += calibration_packet(pair, 0, calibration)
    corner = scene.sweep()
    for user, word in enumerate(responses):
        corner[4 * user : 4 * user + 4] = [word] * 4
    beats += sweep_packet(corner)
    beats += sweep_packet(corner)

    # r = 0 and q0 = 0 on azimuth, so s reaches 0 at the second update
    beats += noise_packet(NoiseTerms(r=(0, 0, 2621, 65535), q0=(0, 65535), q1=(16, 65535)))
    for _ in range(3):
        beats += sweep_packet(scene.sweep())

    # gate off for five sweeps, then on again
    beats += noise_packet(NoiseTerms(en0=0, en1=0))
    for _ in range(5):
        beats += sweep_packet(scene.sweep())
    beats += noise_packet(NoiseTerms())
    beats += sweep_packet(scene.sweep())

    # gate off long enough for the report's age limit
    beats += noise_packet(NoiseTerms(en0=0, en1=0))
    for _ in range(66):
        beats += sweep_packet(scene.sweep(2))
    beats += noise_packet(NoiseTerms(k0=15, k1=15))
    beats += sweep_packet(scene.sweep(2))
    return beats


# beam edges

BEAM = 1 << 16
HALF_BEAM = 1 << 15
EDGE = 128 * BEAM
EDGE_SUMS = {EDGE - 1: 0x7F, EDGE: 0x7F, -EDGE: 0x80, -EDGE - 1: 0x80}
FAR_ANGLE = 112 * BEAM
FAR_RATE = 32 * BEAM
TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)

# a = 195 and b = 172 give a ratio of exactly 1/16 (512), so with unity weight z = slope + 256 offset
STEERED_BEAT = beat_word(195, 0, 172, 0)


def steering(z):
    return calibration_word(16384, 0, z & 0xFF, z >> 8)


def lowest_measurement(context, pair, noise, goal, target, reach=None):
    # the update is monotone in z between the gate's limits, which an acquisition does not have
    if reach is None:
        reach = 1 << 23 if context.age == 255 else 1 << 22
    centre = sat_s(context.angle + context.rate, 24)
    low = max(centre - reach, BOTTOM)
    high = min(centre + reach, TOP)
    while low < high:
        middle = (low + high) // 2
        if goal(update(context, middle, pair, noise)[0]) >= target:
            high = middle
        else:
            low = middle + 1
    return low


def steered_sweep(block, targets, goal):
    beats = []
    for axis, axis_targets in enumerate(targets):
        pair = 2 * axis
        words = []
        for user, target in enumerate(axis_targets):
            context = block.track[axis][user]
            z = lowest_measurement(context, pair, block.noise, goal, target)
            assert goal(update(context, z, pair, block.noise)[0]) == target
            words.append(steering(z))
        beats += calibration_packet(pair, 0, words)
    beats += sweep_packet([STEERED_BEAT] * PAIRS * len(targets[0]))
    block.run(beats)
    return beats


def user_zero_sweep(block, measurements):
    beats = []
    for axis, z in enumerate(measurements):
        beats += calibration_packet(2 * axis, 0, [steering(z)])
    beats += sweep_packet([STEERED_BEAT] * PAIRS)
    block.run(beats)
    return beats


def steered_rate(block, axis, target):
    context = block.track[axis][0]
    z = lowest_measurement(context, 2 * axis, block.noise, lambda updated: updated.rate, target, 1 << 23)
    assert update(context, z, 2 * axis, block.noise)[0].rate == target
    return z


def full_rate_tracks(block):
    # User 0 of each axis is then taken alone to a rate of nearly 128 beams per sweep with the angle just across 0,
    # so that angle and rate have opposite signs at an index of 128 (azimuth) and -128 (elevation). The gate takes
    # an innovation of at most 64 sqrt(S) beams, and an update that moves the rate by about 128 beams needs
    # P00' = P01' = S of about 4. The tracks coast with q1 at its limit until P11 passes 8, and an update with y = 0
    # then empties P00 and P01. It takes P01'^2 / P00' = 4 from P11, since P01' and P00' are held at 8 and 16.
    wide = NoiseTerms(r=(0, 0, 0, 0), q0=(0, 0), q1=(0, 0), k0=15, k1=15)
    beats = noise_packet(replace(wide, q0=(65535, 65535)))
    block.run(beats)

    def predicted(axis):
        context = block.track[axis][0]
        return sat_s(context.angle + context.rate, 24)

    # Azimuth pulled to -128 beams in steps of 15 at S = q0. P01 is near 0 there, so a step moves the rate by only
    # about 12 LSBs, and the negative rate then holds the angle at the limit. The elevation rate drops to 1/64 beam,
    # since the last step keeps angle minus rate, and from a rate of 0.5 beams the angle would pass 0 before the sum
    # reached the index -128
    rate_step = lowest_measurement(block.track[1][0], 2, block.noise, lambda updated: updated.rate, BEAM // 64,
                                   12 * BEAM)
    beats += user_zero_sweep(block, [predicted(0) - 15 * BEAM, rate_step])
    for _ in range(18):
        beats += user_zero_sweep(block, [max(predicted(0) - 15 * BEAM, BOTTOM), TOP])
    assert block.track[0][0].angle == BOTTOM and block.track[1][0].angle == TOP

    # coasting at the edges for P11
    coast = noise_packet(replace(wide, q1=(65535, 65535), en0=0, en1=0))
    for axis in range(2):
        coast += calibration_packet(2 * axis, 0, [steering(0)])
    for _ in range(130):
        coast += sweep_packet([STEERED_BEAT] * PAIRS)
    block.run(coast)
    beats += coast

    # y = 0 passes the closed gate
    beats += user_zero_sweep(block, [predicted(0), predicted(1)])

    # across 0
    opening = noise_packet(wide)
    block.run(opening)
    beats += opening
    beats += user_zero_sweep(block, [steered_rate(block, 0, EDGE - BEAM // 4),
                                     steered_rate(block, 1, block.track[1][0].rate - predicted(1) + BEAM // 256)])
    return beats


def shown_sum(word):
    angle = signed_field(word, 0, 24)
    rate = signed_field(word, 24, 16) << 8
    return angle, rate, angle + rate + HALF_BEAM


def opposite_edge(angle, rate):
    # the edge index reached with angle and rate of opposite signs, as (index, angle negative)
    beam = (angle + rate + HALF_BEAM) >> 16
    if abs(beam) == 128 and (angle < 0 < rate or rate < 0 <= angle):
        return beam, angle < 0
    return None


OPPOSITE_EDGES = [(128, False), (128, True), (-128, True), (-128, False)]


def edge_words(beats):
    block = PyxisBT()
    words = []
    for beat in beats:
        count = len(block.output)
        block.beat(*beat)
        for _, word in block.output[count:]:
            context = block.track[word >> 55 & 1][word >> 56]
            words.append((word, context))
    return words


def check_edge_words(beats):
    words = [(word, context.angle + context.rate + HALF_BEAM, context) for word, context in edge_words(beats)]
    for total, beam in EDGE_SUMS.items():
        hits = [word for word, exact, _ in words if exact == total and shown_sum(word)[2] == total]
        assert hits, f"no report word has the sum {total:#x}"
        assert all(word >> 40 & 0xFF == beam for word in hits), f"the sum {total:#x} gives the wrong beam"

    # the testbench finds the edge words from the angle and rate fields, which drop the rate's low 8 bits
    assert all(exact == shown_sum(word)[2] for word, exact, _ in words if shown_sum(word)[2] in EDGE_SUMS)
    shown = [shown_sum(word) for word, _, _ in words]
    assert any(angle >= FAR_ANGLE and rate >= FAR_RATE for angle, rate, _ in shown)
    assert any(angle <= -FAR_ANGLE and rate <= -FAR_RATE for angle, rate, _ in shown)

    # opposite signs at both edges, which the limit must tell apart by more than the index modulo 256
    assert all(opposite_edge(*shown_sum(word)[:2]) == opposite_edge(context.angle, context.rate)
               for word, _, context in words)
    for edge in OPPOSITE_EDGES:
        hits = [word for word, _, context in words if opposite_edge(context.angle, context.rate) == edge]
        assert hits, f"no report word has the index {edge[0]} with angle and rate of opposite signs"
        assert all(word >> 40 & 0xFF == (0x7F if edge[0] > 0 else 0x80) for word in hits)
    assert any(exact == EDGE and opposite_edge(context.angle, context.rate) for _, exact, context in words)


def case_beam_edge():
    # Users 0 to 19 of each axis, as (angle after the first sweep, rate after the second). Before each of these
    # sweeps the calibration of pairs 0 and 2 is set so that the model's first update lands on the value, and
    # R = 0 leaves P00 = 0, so the second update changes nothing. With q0 = q1 = 0 the second sweep's gains are
    # equal (P00' = P01' = 1.0), so the angle moves by the new rate as well and the report sum is
    # angle + 2 rate + 0.5 beams. Every coasting sweep adds one more rate.
    half = HALF_BEAM
    azimuth = [
        # first sweep on the two upper edges, rate 0
        (EDGE - 1 - half, 0),
        (EDGE - half, 0),
        (round(127.6 * BEAM), 0),

        # second sweep on all four edges, angle = sum - 0.5 - 2 rate
        (-EDGE - half + 2 * BEAM, -BEAM),
        (-EDGE - 1 - half + 2 * BEAM, -BEAM),
        (EDGE - 1 - half - 2 * BEAM, BEAM),
        (EDGE - half - 2 * BEAM, BEAM),
        (-EDGE - half + 10 * BEAM, -5 * BEAM),
        (-EDGE - 1 - half + 6 * BEAM, -3 * BEAM),

        # far beyond both edges once coasting limits the angle
        (70 * BEAM, 57 * BEAM),
        (-70 * BEAM, -57 * BEAM),

        # slow crossings
        (125 * BEAM + half, 3 * BEAM // 4),
        (-125 * BEAM - half, -3 * BEAM // 4),

        # sum of exactly +127 and -127 beams that the rate's low 8 bits carry across the index step
        (127 * BEAM - half - 2 * (BEAM + half + 0x80), BEAM + half + 0x80),
        (-127 * BEAM - half - 2 * (-BEAM - half + 0x80), -BEAM - half + 0x80),

        # well inside
        (3 * BEAM, -BEAM // 8),

        # angle and rate of opposite signs: a sum of exactly 128 beams and one of -127 beams less one LSB in the
        # second sweep, and sums of 128 and -128 beams for five sweeps. The first sweep's update reaches at most
        # 127.75 beams, since K0 is just below 1
        (EDGE - half - 2 * (-3 * BEAM // 32), -3 * BEAM // 32),
        (-EDGE + BEAM - 1 - half - 2 * (BEAM // 16), BEAM // 16),
        (EDGE - 5 * BEAM // 16, -BEAM // 256),
        (-EDGE + BEAM // 4, BEAM // 256),
    ]
    elevation = [
        # first coasting sweep on all four edges, angle = sum - 0.5 - 3 rate
        (EDGE - 1 - half - 3 * (BEAM // 2), BEAM // 2),
        (EDGE - half - 3 * 2 * BEAM, 2 * BEAM),
        (-EDGE - half + 3 * BEAM, -BEAM),
        (-EDGE - 1 - half + 3 * 2 * BEAM, -2 * BEAM),

        # the largest rate that the gate lets in, y = 64 beams at S = 1
        (64 * BEAM - 1, 4186112),
        (-64 * BEAM, -4186112),
    ]

    # slow to fast crossings, 127.5 beams in the first coasting sweep
    for rate in (BEAM // 10, 3 * BEAM // 8, 13 * BEAM // 10, 5 * BEAM, 17 * BEAM):
        elevation.append((EDGE - BEAM - 3 * rate, rate))
        elevation.append((-EDGE + 3 * rate, -rate))

    # opposite signs, 128 beams exactly in the first coasting sweep, -128 beams for two sweeps, then 128 and -128
    # beams for five sweeps
    elevation += [
        (EDGE - half - 3 * (-BEAM // 16), -BEAM // 16),
        (-EDGE + BEAM // 4, BEAM // 16),
        (EDGE - BEAM // 4 - 1, -BEAM // 128),
        (-EDGE + BEAM // 4, BEAM // 64),
    ]
    tracks = (azimuth, elevation)

    # the gate is opened to gamma = 4096 for the second sweep, and closed for coasting
    wide = NoiseTerms(r=(0, 0, 0, 0), q0=(0, 0), q1=(0, 0), k0=15, k1=15)
    block = PyxisBT()
    beats = noise_packet(wide)
    block.run(beats)
    beats += steered_sweep(block, [[angle for angle, _ in axis] for axis in tracks], lambda context: context.angle)
    beats += steered_sweep(block, [[rate for _, rate in axis] for axis in tracks], lambda context: context.rate)
    coast = noise_packet(replace(wide, en0=0, en1=0))
    for _ in range(4):
        coast += sweep_packet([STEERED_BEAT] * PAIRS * len(azimuth))
    block.run(coast)
    beats += coast
    beats += full_rate_tracks(block)

    check_edge_words(beats)
    return beats


# beat counter after a sweep of 1,023 beats

# slope 0 puts pair 0 of users 0 to 15 at 1 + u/16 beams whatever the beat. That lies inside the gate that
# P11 = 1 beam^2 opens in the sweep after an acquisition and outside the one that pair 1 then meets, so the
# azimuth report lands on the calibrated angle. A stale word would leave it near boresight.
MOVED_TOLERANCE = BEAM // 10
CLOSED_GATE = NoiseTerms(r=(100, 200, 300, 400), en0=0, en1=0)


def moved_angle(user):
    return 256 + 16 * user


def moved_pair_zero():
    return [calibration_word(16384, 0, 0, moved_angle(user)) for user in range(GROUP_USERS)]


def open_sweep(scene):
    # tlast on pair 2 of user 255 closes a sweep of 255 users and leaves 1,023 in the beat counter
    return sweep_packet(scene.sweep()[: SWEEP_BEATS_MAX - 1])


def beat_count_parts():
    scene = Scene(707, boresight=True)
    before = open_sweep(scene)
    before += calibration_packet(0, 0, moved_pair_zero())
    before += sweep_packet(scene.sweep(GROUP_USERS))
    before += open_sweep(scene)
    before += noise_packet(CLOSED_GATE)
    before += sweep_packet(scene.sweep(2 * GROUP_USERS))

    # the testbench resets the core after the 1,023rd beat of this sweep, so its last beat is discarded
    cut = scene.sweep()
    before += [(0, 0, word) for word in cut[:-1]]
    after = [(0, 1, cut[-1])]
    after += calibration_packet(0, 0, moved_pair_zero())
    after += noise_packet(CLOSED_GATE)
    after += sweep_packet(scene.sweep(2 * GROUP_USERS))
    return before, after


def sweep_words(reports):
    sweeps = [[]]
    for tlast, word in reports:
        sweeps[-1].append(word)
        if tlast:
            sweeps.append([])
    return sweeps[:-1]


def check_moved_angles(words):
    for word in words:
        user = word >> 56
        if word >> 55 & 1 == 0 and user < GROUP_USERS:
            assert abs(signed_field(word, 0, 24) - moved_angle(user) * 256) <= MOVED_TOLERANCE, hex(word)


def check_closed_gate(words):
    assert all(word >> 54 & 1 == 0 for word in words)


def case_beat_count():
    before, _ = beat_count_parts()
    sweeps = sweep_words(PyxisBT().run(before))
    assert [len(words) for words in sweeps] == [510, 32, 510, 64]
    check_moved_angles(sweeps[1])
    check_closed_gate(sweeps[3])
    return before


def case_beat_count_reset():
    before, after = beat_count_parts()
    block = PyxisBT()
    block.run(before)
    block.reset_core()
    block.run(after)
    words = sweep_words(block.output[-4 * GROUP_USERS :])[0]
    check_moved_angles(words)
    check_closed_gate(words)
    return after


# acquisition across the codebook

# a = b cancels the difference, so the ratio is 0 and z is exactly the offset of the calibration word
ACQUISITION_BEAT = beat_word(4000, 0, 4000, 0)
ACQUISITION_SLOPE = 4 * 4096


def acquisition_offset(user):
    # azimuth from +126 beams for user 0 to -126 beams for user 255, elevation the other way
    return round(256 * (126 - 252 * user / (USERS - 1)))


def case_acquisition():
    beats = []
    for pair in range(PAIRS):
        sign = 1 if pair < 2 else -1
        offsets = [sign * acquisition_offset(user) for user in range(USERS)]
        words = [calibration_word(16384, 0, ACQUISITION_SLOPE, offset) for offset in offsets]
        beats += calibration_packet(pair, 0, words)
    for _ in range(2):
        beats += sweep_packet([ACQUISITION_BEAT] * SWEEP_BEATS_MAX)
    return beats


# re-acquisition after a move beyond the gate

# With the default noise terms a coast widens the gate to at most 3 sqrt(16 + R) beams, about 12, so a track moved
# further takes no measurement until the second update of the 255th sweep after the move, which meets age 255.
REACQUIRE_HELD_SWEEPS = 10
REACQUIRE_MOVED_SWEEPS = 255 + 20
REACQUIRE_GATE_REACH = 12
REACQUIRE_FIXED = {
    # a still user 50 beams away, and its mirror
    (0, 0): (-25, 25),
    (0, 1): (25, -25),

    # the largest and smallest moves beyond the gate
    (1, 0): (-60, 60),
    (1, 1): (60, -60),
    (2, 0): (3, 17),
    (2, 1): (-3, -17),

    # onto both codebook edges
    (3, 0): (110, 127),
    (3, 1): (-100, -128),

    # within the widest gate, taken back before age 255
    (14, 0): (0, 5),
    (14, 1): (-20, -29),
    (15, 0): (40, 30),
    (15, 1): (8, 11),
}


def reacquire_tracks():
    # (held, moved) in whole beams, by user and axis
    rng = random.Random(913)
    tracks = {}
    for user in range(GROUP_USERS):
        for axis in range(2):
            if (user, axis) in REACQUIRE_FIXED:
                tracks[user, axis] = REACQUIRE_FIXED[user, axis]
                continue
            held = rng.randint(-40, 40)
            moved = 200
            while abs(moved) > 127:
                moved = held + rng.choice((-1, 1)) * rng.randint(14, 120)
            tracks[user, axis] = (held, moved)
    return tracks


def reacquire_calibration(tracks, moment):
    beats = []
    for pair in range(PAIRS):
        offsets = [256 * tracks[user, pair // 2][moment] for user in range(GROUP_USERS)]
        words = [calibration_word(16384, 0, ACQUISITION_SLOPE, offset) for offset in offsets]
        beats += calibration_packet(pair, 0, words)
    return beats


def check_reacquired(tracks, reports):
    sweeps = sweep_words(reports)
    first = REACQUIRE_HELD_SWEEPS + 254
    for sweep, words in enumerate(sweeps[first:], first):
        for word in words:
            held, moved = tracks[word >> 56, word >> 55 & 1]
            assert word >> 54 & 1 and word >> 40 & 0xFF == moved & 0xFF, (sweep, hex(word))
            if sweep == first and abs(moved - held) > REACQUIRE_GATE_REACH:
                assert word >> 24 & 0xFFFF == 0, hex(word)


def case_reacquire():
    tracks = reacquire_tracks()
    beats = reacquire_calibration(tracks, 0)
    sweep = sweep_packet([ACQUISITION_BEAT] * PAIRS * GROUP_USERS)
    beats += sweep * REACQUIRE_HELD_SWEEPS
    beats += reacquire_calibration(tracks, 1)
    beats += sweep * REACQUIRE_MOVED_SWEEPS
    check_reacquired(tracks, PyxisBT().run(beats))
    return beats


# back-to-back sweeps of whole groups

def alternating_sizes(large, small, sweeps=19):
    return [small if n % 2 else large for n in range(sweeps)]


def random_group_sizes(rng, sweeps=19):
    # Whole groups, drawn so that the bank rules alone never hold the ingest. The engine starts sweep k a lag after its
    # last beat, and sweep k + 2 refills the bank of sweep k, so sweep k + 1 must outlast that lag and the engine's
    # first group of sweep k, and sweeps k + 1 and k + 2 together the lag and the whole of sweep k. Sizes are in beats.
    group = PAIRS * GROUP_USERS
    sizes = []
    lags = []
    while len(sizes) < sweeps:
        beats = group * rng.randint(1, 16)
        if sizes and beats < lags[-1] + group:
            continue
        if len(sizes) > 1 and lags[-2] + sizes[-2] > sizes[-1] + beats:
            continue
        lags.append(max(lags[-1] + sizes[-1] - beats, 0) if sizes else 0)
        sizes.append(beats)
    return [beats // PAIRS for beats in sizes]


def sweep_runs(scene, runs):
    beats = configured(scene)
    for number, sizes in enumerate(runs):
        # the noise packet waits until the engine is idle, so each run of sweeps starts from an empty pipeline
        if number:
            beats += noise_packet(NoiseTerms())
        for users in sizes:
            beats += sweep_packet(scene.sweep(users))
    return beats


def case_alternating():
    runs = [alternating_sizes(256, 16), alternating_sizes(48, 16), alternating_sizes(256, 32)]
    runs.append(random_group_sizes(random.Random(809)))
    return sweep_runs(Scene(808), runs)


def case_alternating_stall():
    return sweep_runs(Scene(810), [alternating_sizes(256, 16, 7)])


def case_write_order():
    # packets cut before their first user is whole leave user 0's beats written, and the next packet writes the same
    # addresses again, while the engine still reads the older sweep of that bank
    scene = Scene(811)
    beats = []
    for cut in ([3] * 7, [2, 1, 3, 2, 1, 3, 2, 1, 3, 2]):
        beats += sweep_packet(scene.sweep(32)) + sweep_packet(scene.sweep(16))
        for written in cut:
            beats += sweep_packet(scene.sweep(1)[:written])
    beats += sweep_packet(scene.sweep(32))
    return beats


def case_queue_full():
    # Six packets cut on pair 1 of user 0 write pair 0 of user 0 in bank 0 while the engine reads that macro for the
    # 32-user sweep, so each write queues behind the one before and the queue fills. The next sweep's first beat then
    # waits on the grant until the oldest entry leaves, and must land after all six.
    scene = Scene(812)
    beats = sweep_packet(scene.sweep(32)) + sweep_packet(scene.sweep(16))
    for _ in range(6):
        beats += sweep_packet(scene.sweep(1)[:2])
    beats += sweep_packet(scene.sweep(32))
    return beats


BUILDERS = {
    "workload": case_workload,
    "config": case_config,
    "malformed": case_malformed,
    "short": case_short,
    "post": case_post,
    "extremes": case_extremes,
    "beam_edge": case_beam_edge,
    "beat_count": case_beat_count,
    "beat_count_reset": case_beat_count_reset,
    "acquisition": case_acquisition,
    "reacquire": case_reacquire,
    "alternating": case_alternating,
    "alternating_stall": case_alternating_stall,
    "write_order": case_write_order,
    "queue_full": case_queue_full,
}

# a case that follows a core reset at the end of another case
RESUMED = {"beat_count_reset": "beat_count"}


def build(name):
    beats = BUILDERS[name]()
    block = PyxisBT()
    if name in RESUMED:
        block.run(BUILDERS[RESUMED[name]]())
        block.reset_core()
        block.output = []
    reports = block.run(beats)
    stim = "\n".join(stim_lines(beats)) + "\n"
    expect = "\n".join(expect_lines(reports)) + "\n"
    return stim, expect


def main():
    parser = argparse.ArgumentParser(description="write the vector cases")
    parser.add_argument("names", nargs="*", default=list(BUILDERS))
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    args = parser.parse_args()

    stale = []
    for name in args.names:
        stim, expect = build(name)
        folder = args.out / name
        for file_name, text in (("stim.hex", stim), ("expect.hex", expect)):
            path = folder / file_name
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(str(path))
                continue
            folder.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        print(f"{name}: {stim.count(chr(10)) - 1} beats, {expect.count(chr(10)) - 1} reports")

    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

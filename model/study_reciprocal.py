import argparse
import math
import random

from make_cases import Scene, configured
from pyxis_bt_model import (
    AXES,
    DEFAULT_CONTEXT,
    RECIP,
    NoiseTerms,
    PyxisBT,
    beam_index,
    gain_reciprocal,
    reciprocal_table,
    sat_s,
    split_word,
    sweep_packet,
    update,
)
import pyxis_bt_model


INDEX_BITS = (6, 7, 8, 9)


def float_angle(beat, calibration):
    a_i, a_q, b_i, b_q = split_word(beat)
    weight_i, weight_q, slope, offset = split_word(calibration)
    weighted = complex(weight_i, weight_q) / 16384 * complex(b_i, b_q)
    total = complex(a_i, a_q) + weighted
    difference = complex(a_i, a_q) - weighted
    power = abs(total) ** 2
    ratio = (difference * total.conjugate()).real / power if power else 0.0
    return slope / 4096 * ratio + offset / 256


class FloatTrack:

    def __init__(self):
        self.angle = 0.0
        self.rate = 0.0
        self.p00 = 8.0
        self.p01 = 0.0
        self.p11 = 1.0
        self.age = 255

    def update(self, z, pair, noise):
        axis = pair // 2
        r = noise.r[pair] / 2**20
        gamma = noise.en0 * 2.0 ** (noise.k0 - 4) + noise.en1 * 2.0 ** (noise.k1 - 4)
        first = pair % 2 == 0

        # predict
        angle, p00, p01, p11 = self.angle, self.p00, self.p01, self.p11
        if first and self.age != 255:
            angle += self.rate
            p00 += 2 * p01 + p11 + noise.q0[axis] / 2**20
            p01 += p11
            p11 += noise.q1[axis] / 2**20

        # gate
        y = z - angle
        s = p00 + r
        accept = y * y <= gamma * s or self.age == 255

        # update or hold
        if accept:
            k0 = p00 / s if s else 0.0
            k1 = p01 / s if s else 0.0
            self.angle = angle + k0 * y
            self.rate += k1 * y
            self.p00, self.p01, self.p11 = k0 * r, k1 * r, p11 - k1 * p01
            self.age = 0
        else:
            self.angle, self.p00, self.p01, self.p11 = angle, p00, p01, p11
            if first:
                self.age = min(self.age + 1, 255)


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values))


def fixed_angles(setup, sweeps, index_bits):
    block = PyxisBT(reciprocal_table(index_bits))
    block.run(setup)
    angles = []
    for beats in sweeps:
        block.run(sweep_packet(beats))
        angles.append([[context.angle / 2**16 for context in block.track[axis]] for axis in range(AXES)])
    return angles


def float_angles(calibration, sweeps, noise):
    users = len(calibration[0])
    tracks = [[FloatTrack() for _ in range(users)] for _ in range(AXES)]
    angles = []
    for beats in sweeps:
        for axis in range(AXES):
            for user in range(users):
                for pair in (2 * axis, 2 * axis + 1):
                    z = float_angle(beats[4 * user + pair], calibration[pair][user])
                    tracks[axis][user].update(z, pair, noise)
        angles.append([[track.angle for track in tracks[axis]] for axis in range(AXES)])
    return angles


def table_only(value, table):
    exponent, index, _ = gain_reciprocal(value, table)
    return exponent, index, table[index]


def exact_gain(value, table):
    # 2^(16 + e) / S rounded, so that p00 * recip * 2^(2 - e) is P00 / S in units of 2^-18
    exponent, index, _ = gain_reciprocal(value, table)
    return exponent, index, ((1 << (17 + exponent)) // max(value, 1) + 1) // 2


def reciprocal_error(low, high, table):
    worst, where = 0.0, low
    for step in range(4096):
        value = (1 << 23) + ((high - low) * step // 4096 + low)
        exponent, _, recip = gain_reciprocal(value, table)
        error = abs(recip * value / 2 ** (16 + exponent) - 1)
        if error > worst:
            worst, where = error, value / 2**23
    return worst, where


def moving_tracks(gain, scenes, tracks, sweeps, seed):
    # each track starts unacquired, the truth moves at a constant rate, and every pair sees its own noise
    saved = pyxis_bt_model.gain_reciprocal
    pyxis_bt_model.gain_reciprocal = gain
    noise = NoiseTerms()
    lost = 0
    try:
        for scene in range(scenes):
            draw = random.Random(seed + scene)
            for _ in range(tracks):
                start = draw.uniform(-110, 110)
                rate = draw.uniform(-0.3, 0.3)
                context = DEFAULT_CONTEXT
                off = False
                for k in range(sweeps):
                    truth = start + rate * k
                    for pair in (0, 1):
                        z = sat_s(round((truth + draw.uniform(-0.08, 0.08)) * 2**16), 24)
                        context, _ = update(context, z, pair, noise)
                    next_beam = beam_index(context)
                    next_beam = next_beam - 256 if next_beam > 127 else next_beam
                    if k >= 8 and abs(next_beam - math.floor(truth + rate + 0.5)) > 1:
                        off = True
                lost += off
    finally:
        pyxis_bt_model.gain_reciprocal = saved
    return lost


def acquisition_errors(gain):
    saved = pyxis_bt_model.gain_reciprocal
    pyxis_bt_model.gain_reciprocal = gain
    worst, passed = 0, True
    try:
        for beams in range(-128, 128):
            z = sat_s(beams << 16, 24)
            first, _ = update(DEFAULT_CONTEXT, z, 0, NoiseTerms())
            _, accept = update(first, z, 1, NoiseTerms())
            worst = max(worst, abs(first.angle - z))
            passed = passed and accept
    finally:
        pyxis_bt_model.gain_reciprocal = saved
    return worst, passed


def gain_study(args):
    print("reciprocal error of the gain, m = S / 2^e")
    for low, high, label in ((0, 1 << 15, "1 <= m < 1 + 2^-8"), (1 << 15, 1 << 23, "1 + 2^-8 <= m < 2")):
        worst, where = reciprocal_error(low, high, RECIP)
        print(f"  {label:<22} worst {worst:.3e} (2^{math.log2(worst):.2f}) at m = {where:.6f}")
    print("acquisition from the default covariance at every beam of the codebook, then an exact second measurement")
    print(f"{'gain':<28}{'worst first error (beams)':>27}{'second passes':>15}{'tracks lost':>13}")
    for name, gain in (("table alone", table_only), ("table, 2^16 - 1 - f near 1", gain_reciprocal),
                       ("exact P / S", exact_gain)):
        worst, passed = acquisition_errors(gain)
        lost = moving_tracks(gain, args.scenes_moving, 128, 40, args.seed)
        print(f"{name:<28}{worst / 2**16:>27.4f}{str(passed):>15}{lost:>13}")
    print(f"tracks lost: {args.scenes_moving} scenes of 128 tracks, start -110 to +110 beams, rate -0.3 to +0.3 beam "
          f"a sweep, noise -0.08 to +0.08 beam on each pair, 40 sweeps, lost when the beam index is more than one off "
          f"from sweep 8 on")


def main():
    parser = argparse.ArgumentParser(description="reciprocal table size against angle error")
    parser.add_argument("--users", type=int, default=256)
    parser.add_argument("--sweeps", type=int, default=20)
    parser.add_argument("--settle", type=int, default=4)
    parser.add_argument("--seed", type=int, default=707)
    parser.add_argument("--scenes", type=int, default=4)
    parser.add_argument("--gain", action="store_true", help="the gain's reciprocal near a power of two")
    parser.add_argument("--scenes-moving", type=int, default=10)
    args = parser.parse_args()

    if args.gain:
        gain_study(args)
        return

    noise = NoiseTerms()
    names = ["floating point"] + [f"{index_bits}-bit table" for index_bits in INDEX_BITS]
    lost = {name: 0 for name in names}
    errors = {name: [] for name in names}
    differences = {name: [] for name in names}
    measurement = []
    held_tracks = 0
    for seed in range(args.seed, args.seed + args.scenes):
        scene = Scene(seed, users=args.users, far_rate=0)
        setup = configured(scene, noise)
        calibration = [scene.calibration(pair) for pair in range(4)]
        sweeps = []
        truth = []
        for _ in range(args.sweeps):
            truth.append([[user.angle[axis] for user in scene.users] for axis in range(AXES)])
            sweeps.append(scene.sweep())

        runs = {"floating point": float_angles(calibration, sweeps, noise)}
        for index_bits in INDEX_BITS:
            runs[f"{index_bits}-bit table"] = fixed_angles(setup, sweeps, index_bits)

        # a track is lost once it is a beam or more off
        samples = [(k, axis, user)
                   for k in range(args.settle, args.sweeps)
                   for axis in range(AXES)
                   for user in range(args.users)]
        lost_here = set()
        for name, angles in runs.items():
            tracks = {(axis, user) for k, axis, user in samples if abs(angles[k][axis][user] - truth[k][axis][user]) >= 1}
            lost[name] += len(tracks)
            lost_here |= tracks
        held = [(k, axis, user) for k, axis, user in samples if (axis, user) not in lost_here]
        held_tracks += 2 * args.users - len(lost_here)

        measurement += [float_angle(sweeps[k][4 * user + pair], calibration[pair][user]) - truth[k][axis][user]
                        for k, axis, user in held
                        for pair in (2 * axis, 2 * axis + 1)]
        reference = runs["floating point"]
        for name, angles in runs.items():
            errors[name] += [angles[k][axis][user] - truth[k][axis][user] for k, axis, user in held]
            differences[name] += [angles[k][axis][user] - reference[k][axis][user] for k, axis, user in held]

    tracks = 2 * args.users * args.scenes
    print(f"{args.scenes} scenes of {args.users} users and 2 axes, sweeps {args.settle} to {args.sweeps - 1}, "
          f"default noise terms")
    print(f"tracks held by every filter: {held_tracks} of {tracks}")
    print(f"{'filter':<18}{'tracks lost':>12}{'rms error (beams)':>20}{'rms from float (beams)':>25}")
    print(f"{'one measurement':<18}{'':>12}{rms(measurement):>20.5f}")
    for name in names:
        print(f"{name:<18}{lost[name]:>12}{rms(errors[name]):>20.5f}{rms(differences[name]):>25.5f}")


if __name__ == "__main__":
    main()

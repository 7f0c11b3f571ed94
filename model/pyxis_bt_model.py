from dataclasses import dataclass, replace
from typing import NamedTuple

USERS = 256
PAIRS = 4
AXES = 2
GROUP_USERS = 16
SWEEP_BEATS_MAX = USERS * PAIRS

KIND_CALIBRATION = 0x01
KIND_NOISE = 0x02
NOISE_DATA_BEATS = 3


def asr(value, shift):
    if shift < 0:
        raise ValueError("negative shift")
    return value >> shift


def shift_left(value, shift):
    if shift >= 0:
        return value << shift
    return asr(value, -shift)


def sat_s(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat_u(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def signed_field(word, low, bits):
    value = field(word, low, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# reciprocal table

def reciprocal_table(index_bits=8):
    numerator = 1 << (index_bits + 18)
    base = (1 << (index_bits + 1)) + 1
    return tuple((numerator // (2 * i + base) + 1) // 2 for i in range(1 << index_bits))


RECIP = reciprocal_table(8)


def normalise(value, top, table):
    # exponent of the leading one and the top table-index bits below it
    index_bits = len(table).bit_length() - 1
    if value == 0:
        return 0, 0
    exponent = value.bit_length() - 1
    aligned = value << (top - exponent)
    index = field(aligned, top - index_bits, index_bits)
    return exponent, index


def gain_reciprocal(value, table):
    # near a power of two the table is 2^-9 off, too coarse for an acquisition's ungated innovation, so below
    # m = 1 + 2^-8 the reciprocal is 2^16 - 1 - f, with f the 16 bits below the leading one
    index_bits = len(table).bit_length() - 1
    exponent = max(value.bit_length() - 1, 0)
    fraction = field(value << (40 - exponent), 24, 16)
    index = fraction >> (16 - index_bits)
    if fraction < 256:
        return exponent, index, 65535 - fraction
    return exponent, index, table[index]


# words on the stream and in the stores

def beat_word(a_i, a_q, b_i, b_q):
    return (to_unsigned(a_i, 16)
            | to_unsigned(a_q, 16) << 16
            | to_unsigned(b_i, 16) << 32
            | to_unsigned(b_q, 16) << 48)


def calibration_word(weight_i, weight_q, slope, offset):
    return beat_word(weight_i, weight_q, slope, offset)


def split_word(word):
    return tuple(signed_field(word, 16 * k, 16) for k in range(4))


DEFAULT_CALIBRATION = calibration_word(16384, 0, 4096, 0)


@dataclass(frozen=True)
class NoiseTerms:
    r: tuple = (2621, 2621, 2621, 2621)
    q0: tuple = (64, 64)
    q1: tuple = (16, 16)
    k0: int = 7
    en0: int = 1
    k1: int = 4
    en1: int = 1

    @classmethod
    def from_beats(cls, beats):
        first, second, third = beats
        return cls(
            r=tuple(field(first, 16 * p, 16) for p in range(PAIRS)),
            q0=(field(second, 0, 16), field(second, 32, 16)),
            q1=(field(second, 16, 16), field(second, 48, 16)),
            k0=field(third, 0, 4),
            en0=field(third, 4, 1),
            k1=field(third, 8, 4),
            en1=field(third, 12, 1),
        )

    def beats(self):
        first = 0
        for p in range(PAIRS):
            first |= self.r[p] << (16 * p)
        second = self.q0[0] | self.q1[0] << 16 | self.q0[1] << 32 | self.q1[1] << 48
        third = self.k0 | self.en0 << 4 | self.k1 << 8 | self.en1 << 12
        return [first, second, third]


@dataclass(frozen=True)
class Context:
    angle: int = 0
    rate: int = 0
    p00: int = 1 << 23
    p01: int = 0
    p11: int = 1 << 20
    age: int = 255

    def word(self):
        return (to_unsigned(self.angle, 24)
                | to_unsigned(self.rate, 24) << 24
                | self.p00 << 48
                | to_unsigned(self.p01, 24) << 72
                | self.p11 << 96
                | self.age << 120)

    @classmethod
    def from_word(cls, word):
        return cls(
            angle=signed_field(word, 0, 24),
            rate=signed_field(word, 24, 24),
            p00=field(word, 48, 24),
            p01=signed_field(word, 72, 24),
            p11=field(word, 96, 24),
            age=field(word, 120, 8),
        )


DEFAULT_CONTEXT = Context()


# combiner

class CombinerStages(NamedTuple):
    c_i: int
    c_q: int
    s_i: int
    s_q: int
    d_i: int
    d_q: int
    num: int
    den: int
    exponent: int
    index: int
    normalised: int
    ratio: int
    z: int


def combiner_stages(beat, calibration, table=RECIP):
    a_i, a_q, b_i, b_q = split_word(beat)
    weight_i, weight_q, slope, offset = split_word(calibration)

    # weight on beam b
    p_i = weight_i * b_i - weight_q * b_q
    p_q = weight_i * b_q + weight_q * b_i
    c_i = sat_s(asr(p_i, 14), 17)
    c_q = sat_s(asr(p_q, 14), 17)

    # sum and difference
    s_i = a_i + c_i
    s_q = a_q + c_q
    d_i = a_i - c_i
    d_q = a_q - c_q

    # ratio
    num = d_i * s_i + d_q * s_q
    den = s_i * s_i + s_q * s_q
    if den == 0:
        exponent, index, normalised, ratio = 0, 0, 0, 0
    else:
        exponent, index = normalise(den, 35, table)
        normalised = sat_s(shift_left(num, 17 - exponent), 21)
        ratio = sat_s(asr(normalised * table[index], 20), 16)

    # slope and offset
    z = sat_s(asr(slope * ratio, 9) + offset * 256, 24)
    return CombinerStages(c_i, c_q, s_i, s_q, d_i, d_q, num, den, exponent, index, normalised, ratio, z)


def combiner(beat, calibration, table=RECIP):
    return combiner_stages(beat, calibration, table).z


# kalman update

class UpdateStages(NamedTuple):
    predicted: Context
    innovation: int
    s: int
    exponent: int
    index: int
    k0: int
    k1: int
    updated: Context
    threshold: int
    accept: bool
    context: Context


def update_stages(context, z, pair, config, table=RECIP):
    axis = pair // 2
    first = pair % 2 == 0
    r = config.r[pair]

    # predict, or restart a lost track from rate 0 and the default covariance
    if context.age == 255:
        predicted = replace(context, rate=0, p00=DEFAULT_CONTEXT.p00, p01=0, p11=DEFAULT_CONTEXT.p11)
    elif first:
        angle = sat_s(context.angle + context.rate, 24)
        p00 = sat_u(context.p00 + 2 * context.p01 + context.p11 + config.q0[axis], 24)
        p01 = sat_s(context.p01 + context.p11, 24)
        p11 = sat_u(context.p11 + config.q1[axis], 24)
        predicted = replace(context, angle=angle, p00=p00, p01=p01, p11=p11)
    else:
        predicted = context

    # innovation
    y = sat_s(z - predicted.angle, 24)
    s = predicted.p00 + r
    exponent, index, recip = gain_reciprocal(s, table)

    # gain
    k0 = sat_u(shift_left(predicted.p00 * recip, 2 - exponent), 19)
    k1 = sat_s(shift_left(predicted.p01 * recip, 2 - exponent), 20)

    # update
    updated = replace(
        predicted,
        angle=sat_s(predicted.angle + asr(k0 * y, 18), 24),
        rate=sat_s(predicted.rate + asr(k1 * y, 18), 24),
        p00=sat_u(asr(k0 * r, 18), 24),
        p01=sat_s(asr(k1 * r, 18), 24),
        p11=sat_u(predicted.p11 - asr(k1 * predicted.p01, 18), 24),
    )

    # gate
    threshold = config.en0 * (s << (config.k0 + 8)) + config.en1 * (s << (config.k1 + 8))
    accept = y * y <= threshold or context.age == 255

    # select and age
    chosen = updated if accept else predicted
    if accept:
        age = 0
    elif first:
        age = min(context.age + 1, 255)
    else:
        age = context.age
    result = replace(chosen, age=age)
    return UpdateStages(predicted, y, s, exponent, index, k0, k1, updated, threshold, accept, result)


def update(context, z, pair, config, table=RECIP):
    stages = update_stages(context, z, pair, config, table)
    return stages.context, stages.accept


# report words

class Report(NamedTuple):
    tlast: int
    tdata: int


def beam_index(context):
    # the sum is limited to -128 .. 127 beams first, so a track past an edge does not report the opposite one
    total = context.angle + context.rate + (1 << 15)
    return to_unsigned(sat_s(asr(total, 16), 8), 8)


def report_word(user, axis, context, accept):
    return (to_unsigned(context.angle, 24)
            | field(context.rate, 8, 16) << 24
            | beam_index(context) << 40
            | min(context.age, 63) << 48
            | int(accept) << 54
            | axis << 55
            | user << 56)


def closing_word():
    return Report(1, 0)


# block

class PyxisBT:

    def __init__(self, table=RECIP):
        self.table = table
        self.mode = "idle"
        self.reset_core()
        self.output = []

    def reset_core(self):
        self.calibration = [[DEFAULT_CALIBRATION] * USERS for _ in range(PAIRS)]
        self.track = [[DEFAULT_CONTEXT] * USERS for _ in range(AXES)]
        self.noise = NoiseTerms()

        # the open-packet record survives a core reset alone
        if self.mode != "idle":
            self.mode = "discard"
        self.packet = []
        self.header = 0

    def reset_both(self):
        self.mode = "idle"
        self.reset_core()
        self.output.append(closing_word())

    def reset_report(self):
        self.output.append(closing_word())

    def run(self, beats):
        for tuser, tlast, tdata in beats:
            self.beat(tuser, tlast, tdata)
        return self.output

    def beat(self, tuser, tlast, tdata):
        if self.mode == "idle":
            self.mode = "config" if tuser else "sweep"
            self.packet = []
            if self.mode == "config":
                self.header = tdata
                if tlast:
                    self.close_config()
                return

        if self.mode == "discard":
            if tlast:
                self.mode = "idle"
            return

        if self.mode == "config":
            self.config_beat(tdata)
            if tlast:
                self.close_config()
            return

        self.packet.append(tdata)
        if tlast:
            self.mode = "idle"
            self.sweep(self.packet[: len(self.packet) // PAIRS * PAIRS])
        elif len(self.packet) == SWEEP_BEATS_MAX:
            self.mode = "discard"
            self.sweep(self.packet)

    def config_beat(self, tdata):
        kind = field(self.header, 56, 8)
        if kind == KIND_CALIBRATION:
            pair = field(self.header, 48, 2)
            user = field(self.header, 32, 8) + len(self.packet)
            if user < USERS:
                self.calibration[pair][user] = tdata
        self.packet.append(tdata)

    def close_config(self):
        self.mode = "idle"
        kind = field(self.header, 56, 8)
        if kind == KIND_NOISE and len(self.packet) == NOISE_DATA_BEATS:
            self.noise = NoiseTerms.from_beats(self.packet)

    def sweep(self, beats):
        users = len(beats) // PAIRS
        for start in range(0, users, GROUP_USERS):
            group = range(start, min(start + GROUP_USERS, users))
            for axis in range(AXES):
                for user in group:
                    context = self.track[axis][user]
                    for pair in (2 * axis, 2 * axis + 1):
                        z = combiner(beats[PAIRS * user + pair], self.calibration[pair][user], self.table)
                        context, accept = update(context, z, pair, self.noise, self.table)
                    self.track[axis][user] = context
                    last = int(axis == AXES - 1 and user == users - 1)
                    self.output.append(Report(last, report_word(user, axis, context, accept)))


# packets

def calibration_packet(pair, first_user, words):
    header = KIND_CALIBRATION << 56 | pair << 48 | first_user << 32
    return packet(1, [header] + list(words))


def noise_packet(noise):
    return packet(1, [KIND_NOISE << 56] + noise.beats())


def sweep_packet(words):
    return packet(0, words)


def packet(tuser, words):
    last = len(words) - 1
    return [(tuser if n == 0 else 0, int(n == last), word) for n, word in enumerate(words)]


# vector files

def stim_lines(beats):
    lines = [f"{len(beats):017x}"]
    lines += [f"{tuser << 65 | tlast << 64 | tdata:017x}" for tuser, tlast, tdata in beats]
    return lines


def expect_lines(reports):
    lines = [f"{len(reports):017x}"]
    lines += [f"{tlast << 64 | tdata:017x}" for tlast, tdata in reports]
    return lines


def read_stim(lines):
    count = int(lines[0], 16)
    beats = []
    for line in lines[1 : count + 1]:
        value = int(line, 16)
        beats.append((value >> 65 & 1, value >> 64 & 1, value & (1 << 64) - 1))
    return beats

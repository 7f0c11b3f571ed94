import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import pyxis_bt_model  # noqa: E402
from pyxis_bt_model import (  # noqa: E402
    DEFAULT_CALIBRATION,
    DEFAULT_CONTEXT,
    RECIP,
    Context,
    NoiseTerms,
    PyxisBT,
    Report,
    asr,
    beam_index,
    beat_word,
    calibration_packet,
    calibration_word,
    combiner,
    combiner_stages,
    expect_lines,
    gain_reciprocal,
    noise_packet,
    packet,
    read_stim,
    report_word,
    sat_s,
    sat_u,
    shift_left,
    stim_lines,
    sweep_packet,
    update,
    update_stages,
)

FULL = (1 << 23) - 1


# helpers

def test_shift_and_limits():
    assert asr(-5, 1) == -3
    assert asr(5, 1) == 2
    assert sat_s(1 << 23, 24) == FULL
    assert sat_s(-(1 << 23) - 1, 24) == -(1 << 23)
    assert sat_s(-17, 24) == -17
    assert sat_u(-1, 24) == 0
    assert sat_u(1 << 24, 24) == (1 << 24) - 1


def test_reciprocal_table():
    assert len(RECIP) == 256
    assert RECIP[0] == 65408
    assert RECIP[32] == 58153
    assert RECIP[128] == 43634
    assert RECIP[255] == 32800
    assert all(RECIP[i] > RECIP[i + 1] for i in range(255))

    # the interval's half width sets the error at m = 1
    worst = max(abs(RECIP[i] * (1 + (i + k / 64) / 256) / 65536 - 1) for i in range(256) for k in range(65))
    assert worst <= 2**-9 + 2**-17


# combiner

def test_combiner_by_hand():
    stages = combiner_stages(beat_word(3000, 0, 1000, 0), DEFAULT_CALIBRATION)
    assert (stages.s_i, stages.d_i) == (4000, 2000)
    assert (stages.num, stages.den) == (8_000_000, 16_000_000)
    assert (stages.exponent, stages.index) == (23, 232)
    assert stages.normalised == 125_000
    assert stages.ratio == 4094
    assert stages.z == 32752


def test_combiner_weight_rotates_beam_b():
    # weight j turns b = (0, 1000) into c = (-1000, 0), which cancels a
    stages = combiner_stages(beat_word(1000, 0, 0, 1000), calibration_word(0, 16384, 4096, 0))
    assert (stages.c_i, stages.c_q) == (-1000, 0)
    assert stages.den == 0
    assert stages.z == 0


def test_combiner_zero_and_cancelled_sum():
    calibration = calibration_word(16384, 0, 4096, -300)
    assert combiner(0, calibration) == -300 * 256
    assert combiner_stages(beat_word(1000, -700, -1000, 700), calibration).den == 0
    assert combiner(beat_word(1000, -700, -1000, 700), calibration) == -300 * 256


def test_combiner_saturation():
    stages = combiner_stages(beat_word(0, 0, -32768, 0), calibration_word(-32768, 0, 4096, 0))
    assert stages.c_i == 65535

    stages = combiner_stages(beat_word(1000, 0, -999, 0), DEFAULT_CALIBRATION)
    assert (stages.num, stages.den) == (1999, 1)
    assert stages.normalised == (1 << 20) - 1
    assert stages.ratio == 32767

    assert combiner(beat_word(1000, 0, -999, 0), calibration_word(16384, 0, 32767, 32767)) == FULL
    assert combiner(beat_word(1000, 0, -999, 0), calibration_word(16384, 0, -32768, -32768)) == -(1 << 23)


# engine

def test_first_update_from_defaults():
    # an unacquired track skips the predict, so the first measurement sets the angle and leaves the rate at 0
    stages = update_stages(DEFAULT_CONTEXT, 0, 0, NoiseTerms())
    assert stages.predicted == DEFAULT_CONTEXT
    assert stages.s == 8_388_608 + 2621
    assert (stages.exponent, stages.index) == (23, 0)
    assert stages.k0 == 8_388_608 * 65515 >> 21
    assert stages.k1 == 0
    assert stages.accept
    assert stages.context == Context(0, 0, 2620, 0, 1_048_576, 0)


def test_far_user_acquires():
    config = NoiseTerms()
    context = DEFAULT_CONTEXT
    far = 60 << 16
    for pair in (0, 1):
        context, accept = update(context, far, pair, config)
        assert accept
    assert abs(context.angle - far) < 1 << 12
    assert context.rate == 0


def test_gain_close_to_ideal():
    for p00, p01, r in ((9_437_248, 1_048_576, 2621), (3000, -2000, 2621), (5, 3, 0), (1 << 23, 0, 65535)):
        stages = update_stages(Context(p00=p00, p01=p01, age=0), 0, 1, NoiseTerms(r=(r,) * 4))
        assert abs(stages.k0 - 2**18 * p00 / (p00 + r)) <= 2**18 * 2**-8
        assert abs(stages.k1 - 2**18 * p01 / (p00 + r)) <= 2**18 * 2**-8 + 1


def test_gate_boundary():
    # s = 2**20 and gamma 9 give a threshold of 9 * 2**32, so y = 3 << 16 is the largest accepted
    context = Context(angle=0, p00=(1 << 20) - 2621, age=0)
    assert update(context, 3 << 16, 1, NoiseTerms())[1]
    assert not update(context, (3 << 16) + 1, 1, NoiseTerms())[1]

    closed = NoiseTerms(en0=0, en1=0)
    assert update(context, 0, 1, closed)[1]
    assert not update(context, 1, 1, closed)[1]


def test_age_rules():
    far = 100 << 16
    config = NoiseTerms()

    # age 255 skips the gate
    context, accept = update(DEFAULT_CONTEXT, far, 0, config)
    assert accept and context.age == 0 and context.angle > 99 << 16

    # a rejected first update ages the track, a rejected second one does not
    context, accept = update(Context(age=5, p00=1000, p11=100), far, 0, config)
    assert not accept and context.age == 6
    context, accept = update(Context(age=5, p00=1000, p11=100), far, 1, config)
    assert not accept and context.age == 5

    context, accept = update(Context(age=254, p00=1000, p11=100), far, 0, config)
    assert not accept and context.age == 255
    context, accept = update(context, far, 1, config)
    assert accept and context.age == 0


def test_rejected_update_holds_prediction():
    context = Context(angle=1 << 16, rate=1 << 12, p00=1000, p01=200, p11=100, age=3)
    result, accept = update(context, 50 << 16, 2, NoiseTerms())
    assert not accept
    assert result == Context((1 << 16) + (1 << 12), 1 << 12, 1000 + 400 + 100 + 64, 300, 116, 4)


def test_engine_saturation():
    # angle plus rate, negative covariance sum
    context, _ = update(Context(angle=FULL, rate=FULL, age=0), FULL, 0, NoiseTerms())
    assert context.angle == FULL
    stages = update_stages(Context(p00=10, p01=-1000, p11=10, age=0), 0, 0, NoiseTerms())
    assert stages.predicted.p00 == 0

    # gain limits with s far below p01
    assert update_stages(Context(p00=1000, p01=FULL, age=0), 0, 1, NoiseTerms(r=(0,) * 4)).k1 == (1 << 19) - 1
    assert update_stages(Context(p00=1000, p01=-FULL, age=0), 0, 1, NoiseTerms(r=(0,) * 4)).k1 == -(1 << 19)

    # s = 0
    stages = update_stages(Context(p00=0, p01=0, age=0), 0, 1, NoiseTerms(r=(0,) * 4))
    assert (stages.s, stages.exponent, stages.index, stages.k0, stages.k1) == (0, 0, 0, 0, 0)
    assert stages.accept


# limits reached by the vector cases

REACHED_LIMITS = {
    "predict angle low", "predict angle high", "predict p00 high", "predict p01 high", "predict p11 high",
    "innovation low", "innovation high", "update angle low", "update angle high", "update rate low",
    "update rate high", "update p11 low",
}

# 0 <= P01 <= P00 holds in every context and P00' <= S, so no input reaches these
UNREACHABLE_LIMITS = {
    "predict p00 low", "predict p01 low", "k0 high", "k1 low", "k1 high", "update p11 high",
}


def recorded_updates(beats, monkeypatch):
    updates = []

    def recording(context, z, pair, config, table=RECIP):
        updates.append((context, z, pair, config))
        return update(context, z, pair, config, table)

    monkeypatch.setattr(pyxis_bt_model, "update", recording)
    PyxisBT().run(beats)
    monkeypatch.undo()
    return updates


def limits_reached(updates):
    reached = set()
    for context, z, pair, config in updates:
        stages = update_stages(context, z, pair, config)
        predicted = stages.predicted
        axis = pair // 2
        recip = gain_reciprocal(stages.s, RECIP)[2]
        sums = [
            ("innovation", z - predicted.angle, 24, True),
            ("k0", shift_left(predicted.p00 * recip, 2 - stages.exponent), 19, False),
            ("k1", shift_left(predicted.p01 * recip, 2 - stages.exponent), 20, True),
            ("update angle", predicted.angle + asr(stages.k0 * stages.innovation, 18), 24, True),
            ("update rate", predicted.rate + asr(stages.k1 * stages.innovation, 18), 24, True),
            ("update p11", predicted.p11 - asr(stages.k1 * predicted.p01, 18), 24, False),
        ]
        if pair % 2 == 0 and context.age != 255:
            sums += [
                ("predict angle", context.angle + context.rate, 24, True),
                ("predict p00", context.p00 + 2 * context.p01 + context.p11 + config.q0[axis], 24, False),
                ("predict p01", context.p01 + context.p11, 24, True),
                ("predict p11", context.p11 + config.q1[axis], 24, False),
            ]
        for name, value, bits, signed in sums:
            limit = sat_s if signed else sat_u
            if value < limit(value, bits):
                reached.add(name + " low")
            if value > limit(value, bits):
                reached.add(name + " high")
    return reached


def test_extremes_reach_engine_limits(monkeypatch):
    reached = limits_reached(recorded_updates(make_cases.case_extremes(), monkeypatch))
    assert sorted(REACHED_LIMITS - reached) == []


@pytest.mark.parametrize("name", sorted(make_cases.BUILDERS))
def test_covariance_order_holds(name, monkeypatch):
    updates = recorded_updates(make_cases.BUILDERS[name](), monkeypatch)
    assert all(0 <= context.p01 <= context.p00 for context, _, _, _ in updates)
    assert sorted(limits_reached(updates) & UNREACHABLE_LIMITS) == []


# report

def test_report_word_fields():
    context = Context(angle=-1, rate=0x123456, age=70)
    assert report_word(200, 1, context, True) == 0xC8FF_1212_34FF_FFFF
    assert report_word(3, 0, Context(angle=(5 << 16) + 0x8000, rate=0, age=0), False) == 0x0300_0600_0005_8000


EDGE = 128 << 16
HALF = 1 << 15


def edge_context(total):
    # a track whose angle + rate + 0.5 beams is total, with the angle as near the sum as it can be
    angle = min(max(total - HALF, -(1 << 23)), FULL)
    return Context(angle=angle, rate=total - HALF - angle)


@pytest.mark.parametrize("total, beam", [
    (EDGE - 1, 0x7F),
    (EDGE, 0x7F),
    (-EDGE, 0x80),
    (-EDGE - 1, 0x80),
    (EDGE - (1 << 16) - 1, 0x7E),
    (-EDGE + (1 << 16), 0x81),
    (EDGE + (1 << 16), 0x7F),
    (-EDGE - (1 << 16) - 1, 0x80),
    (2 * FULL + HALF, 0x7F),
    (-(1 << 24) + HALF, 0x80),
    (0, 0x00),
    (-1, 0xFF),
])
def test_beam_index_edges(total, beam):
    assert beam_index(edge_context(total)) == beam


def test_beam_index_extremes():
    # the largest sums, which a 24-bit sum would wrap to beam 0
    assert beam_index(Context(angle=FULL, rate=FULL)) == 0x7F
    assert beam_index(Context(angle=-(1 << 23), rate=-(1 << 23))) == 0x80
    assert beam_index(Context(angle=FULL, rate=-(1 << 23))) == 0x00
    assert beam_index(Context(angle=round(127.6 * (1 << 16)), rate=0)) == 0x7F
    assert report_word(0, 0, Context(angle=FULL, rate=FULL, age=0), True) >> 40 & 0xFF == 0x7F


def test_beam_index_uses_whole_rate():
    # the rate's low 8 bits are not in the report word but still move the index
    assert beam_index(Context(angle=(127 << 16) - HALF - 0x80, rate=0x80)) == 0x7F
    assert beam_index(Context(angle=(127 << 16) - HALF - 0x80, rate=0x7F)) == 0x7E
    assert beam_index(Context(angle=-(127 << 16) - HALF + 0x80, rate=-0x80)) == 0x81
    assert beam_index(Context(angle=-(127 << 16) - HALF + 0x80, rate=-0x81)) == 0x80


def test_track_word_round_trip():
    context = Context(angle=-123456, rate=654321, p00=(1 << 24) - 1, p01=-(1 << 23), p11=77, age=200)
    word = context.word()
    assert word >> 120 == 200
    assert Context.from_word(word) == context


# packets

def run(beats):
    return PyxisBT().run(beats)


def sweep_of(users):
    return sweep_packet([beat_word(2000 + 10 * n, 0, 2000, 0) for n in range(4 * users)])


def test_report_order_and_tlast():
    reports = run(sweep_of(17))
    users = [(word >> 56, word >> 55 & 1) for _, word in reports]
    expected = [(u, 0) for u in range(16)] + [(u, 1) for u in range(16)] + [(16, 0), (16, 1)]
    assert users == expected
    assert [tlast for tlast, _ in reports] == [0] * 33 + [1]


def test_noise_packet_lengths():
    tight = NoiseTerms(r=(1, 2, 3, 4), q0=(5, 6), q1=(7, 8), k0=1, en0=0, k1=2, en1=1)
    block = PyxisBT()
    block.run(noise_packet(tight))
    assert block.noise == tight

    for words in ([2 << 56] + tight.beats()[:2], [2 << 56] + tight.beats() + [0], [2 << 56], [3 << 56] + tight.beats()):
        block = PyxisBT()
        block.run(packet(1, words))
        assert block.noise == NoiseTerms()


def test_calibration_packet_limits():
    block = PyxisBT()
    block.run(calibration_packet(2, 250, list(range(1, 11))))
    assert block.calibration[2][250:] == [1, 2, 3, 4, 5, 6]
    assert block.calibration[2][0] == DEFAULT_CALIBRATION

    block = PyxisBT()
    block.run(calibration_packet(1, 0, []))
    assert all(word == DEFAULT_CALIBRATION for pair in block.calibration for word in pair)


def test_malformed_sweeps():
    cut = sweep_of(5)
    cut = cut[:10]
    cut[-1] = (0, 1, cut[-1][2])
    assert len(run(cut)) == 4
    assert run(sweep_packet([0, 0, 0])) == []

    # 1,030 beats: 256 users, then six beats up to tlast are dropped
    long = sweep_of(256) + [(0, 0, 0)] * 5 + [(0, 1, 0)]
    long[1023] = (0, 0, long[1023][2])
    reports = run(long + sweep_of(1))
    assert len(reports) == 2 * 256 + 2
    assert reports[511].tlast == 1

    # tuser on a later beat is ignored
    flagged = sweep_of(2)
    flagged[5] = (1,) + flagged[5][1:]
    assert run(flagged) == run(sweep_of(2))


def test_core_reset_inside_packet():
    block = PyxisBT()
    block.run(sweep_of(4)[:7])
    block.reset_core()
    block.run(sweep_of(4)[7:] + sweep_of(2))
    assert len(block.output) == 4

    block = PyxisBT()
    block.run(sweep_of(1))
    block.reset_both()
    assert block.output[-1] == Report(1, 0)


# files

def test_vector_lines():
    beats = [(1, 0, 0x0200_0000_0000_0000), (0, 1, (1 << 64) - 1)]
    lines = stim_lines(beats)
    assert lines == ["00000000000000002", "20200000000000000", "1ffffffffffffffff"]
    assert read_stim(lines) == beats
    assert expect_lines([Report(1, 5)]) == ["00000000000000001", "10000000000000005"]


@pytest.mark.parametrize("name", sorted(make_cases.BUILDERS))
def test_cases_are_current(name):
    stim, expect = make_cases.build(name)
    folder = ROOT / "tests" / "cases" / name
    assert (folder / "stim.hex").read_text() == stim
    assert (folder / "expect.hex").read_text() == expect


def test_gain_reciprocal_near_one():
    # an acquisition's S lies just above a power of two, where the table alone is 2^-9 off
    for value in range(1 << 23, (1 << 23) + (1 << 15), 7):
        exponent, _, recip = gain_reciprocal(value, RECIP)
        assert abs(recip * value / 2 ** (16 + exponent) - 1) <= 2**-15
    assert gain_reciprocal((1 << 23) + 2621, RECIP) == (23, 0, 65515)
    assert gain_reciprocal((1 << 23) + (1 << 15), RECIP) == (23, 1, RECIP[1])


def test_acquisition_far_from_boresight():
    # the first measurement of an unacquired track lands within the angle noise, and the exact second one passes
    for beams in (-126, -64, 64, 126):
        z = beams << 16
        first, _ = update(DEFAULT_CONTEXT, z, 0, NoiseTerms())
        assert abs(first.angle - z) < 3277
        _, accept = update(first, z, 1, NoiseTerms())
        assert accept

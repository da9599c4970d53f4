"""Hand-computed cases for the reference model."""

import math
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ntff_model as m  # noqa: E402

IDENTITY = list(range(8))
REVERSED = list(range(7, -1, -1))


def face(columns, rows, sample):
    return [[sample] * columns for _ in range(rows)]


def started(frequencies=1, geometry=(2, 2), seed_e=(m.PHASOR_ONE, 0), seed_h=(m.PHASOR_ONE, 0),
            step=(m.PHASOR_ONE, 0), scale=0, base=None, mapping=None):
    model = m.Accumulator()
    assert model.configure(frequencies=frequencies, scale=scale, geometry=[geometry] * 6,
                           base=base, mapping=mapping)
    for k in range(frequencies):
        assert model.set_step_phasor(k, step)
        assert model.set_seeds(k, seed_e, seed_h)
    assert model.arm()
    assert model.start()
    return model


def small_step(sample=(1, 1, 1, 1)):
    return [(f, face(2, 2, sample)) for f in range(6)]


# averaging

@pytest.mark.parametrize("samples, expected", [
    ((1, 2), 2),
    ((1, 1), 1),
    ((3, 4), 4),
    ((-1, -2), -1),
    ((-3, -4), -3),
    ((-1, 0), 0),
    ((-2, 0), -1),
    ((-3, 0), -1),
    ((-4, 0), -2),
    ((-32768, 32767), 0),
    ((-32768, -32768), -32768),
    ((32767, 32767), 32767),
])
def test_average_rounds_half_up(samples, expected):
    assert m.average(*samples) == expected


def test_face_points_take_edge_neighbours():
    # E_u and H_v pair with the sample below, E_v and H_u with the one to the right
    samples = [
        [(0, 4, -4, 100), (1, 6, -7, 100), (2, 0, 0, 0)],
        [(2, 9, -9, 103), (999, 999, 999, 999), (4, 0, 0, 0)],
    ]
    assert m.face_points(samples) == [(1, 5, -5, 102), (500, 3, -3, 550)]


def test_face_points_without_the_last_column_and_row():
    x = 30000
    samples = [
        [(1, 2, 3, 4), (x, 6, 7, x)],
        [(5, x, x, 8), (x, x, x, x)],
    ]
    assert m.face_points(samples) == [(3, 4, 5, 6)]


def yee_face(columns, rows, fields):
    """Samples of linear fields, each given as (du, dv, offset), at the Yee positions."""
    positions = (
        lambda c, r: (Fraction(2 * c + 1, 2), Fraction(r)),
        lambda c, r: (Fraction(c), Fraction(2 * r + 1, 2)),
        lambda c, r: (Fraction(c), Fraction(2 * r + 1, 2)),
        lambda c, r: (Fraction(2 * c + 1, 2), Fraction(r)),
    )
    samples = []
    for r in range(rows):
        row = []
        for c in range(columns):
            values = []
            for (du, dv, offset), position in zip(fields, positions):
                u, v = position(c, r)
                value = du * u + dv * v + offset
                assert value.denominator == 1
                values.append(int(value))
            row.append(tuple(values))
        samples.append(row)
    return samples


@pytest.mark.parametrize("fields", [
    ((2, 0, 0), (0, 2, 0), (4, -6, 7), (-8, 10, -3)),
    ((6, 4, -100), (-2, 2, 50), (10, -12, 1), (2, 2, 2)),
    ((2, 3, 0), (5, 2, 1), (-7, -4, 0), (-2, 5, -1)),
    ((200, -150, 300), (-300, 100, -200), (-100, -250, 400), (150, 120, -500)),
])
def test_linear_field_meets_at_the_cell_centre(fields):
    columns, rows = 7, 5
    points = m.face_points(yee_face(columns, rows, fields))
    assert len(points) == (columns - 1) * (rows - 1)
    for r in range(rows - 1):
        for c in range(columns - 1):
            u, v = Fraction(2 * c + 1, 2), Fraction(2 * r + 1, 2)
            for component, (du, dv, offset) in enumerate(fields):
                centre = du * u + dv * v + offset
                # exact, or half a unit over where the centre falls between two integers
                assert points[r * (columns - 1) + c][component] == math.floor(centre + Fraction(1, 2))


def test_beat_packing():
    sample = (-1, 2, -32768, 32767)
    data = m.pack_beat(sample)
    assert data == 0x7FFF_8000_0002_FFFF
    assert m.unpack_beat(data) == sample


# products and sums

@pytest.mark.parametrize("product, scale, expected, clamped", [
    (3 * 65536, 0, 196608, False),
    (3, 1, 2, False),
    (1, 1, 1, False),
    (-1, 1, 0, False),
    (-3, 1, -1, False),
    (-5, 2, -1, False),
    (-6, 2, -1, False),
    (-7, 2, -2, False),
    (-32768 * -131072, 0, m.SUM_MAX, True),
    (32767 * -131072, 0, m.SUM_MIN, True),
    (-32768 * 131071, 0, m.SUM_MIN, True),
    (-32768 * -131072, 1, m.SUM_MAX, True),
    (-32768 * -131072, 2, 1 << 30, False),
])
def test_scaled_product(product, scale, expected, clamped):
    assert m.scale_product(product, scale) == (expected, clamped)


@pytest.mark.parametrize("total, addend, expected, clamped", [
    (5, -7, -2, False),
    (m.SUM_MAX - 5, 5, m.SUM_MAX, False),
    (m.SUM_MAX - 5, 10, m.SUM_MAX, True),
    (m.SUM_MIN, -1, m.SUM_MIN, True),
    (m.SUM_MIN, m.SUM_MAX, -1, False),
])
def test_saturating_sum(total, addend, expected, clamped):
    assert m.accumulate(total, addend) == (expected, clamped)


def test_product_clamp_sets_overflow_of_its_bank():
    model = started(seed_e=(-131072, 0), seed_h=(0, 0), mapping=[REVERSED] * 6)
    assert model.write(m.IRQ_ENABLE, m.IRQ_OVERFLOW)
    model.feed_step([(0, face(2, 2, (-32768, 0, 0, 0)))] + small_step((0, 0, 0, 0))[1:])

    # slot 0 (E_u of point 0) goes to bank 7
    assert model.sum(7, 0) == (m.SUM_MAX, 0)
    assert model.read(m.OVERFLOW) == 0x80
    assert model.read(m.IRQ_STATUS) & m.IRQ_OVERFLOW
    assert model.irq


def test_overflow_flag_is_sticky_and_write_one_to_clear():
    model = started(seed_e=(m.PHASOR_ONE, 0), scale=0)
    big = face(2, 2, (32767, 0, 0, 0))

    # 32767 x 65536 per update, so the sum of bank 0 index 0 clamps on the second step
    model.feed_step([(0, big)] + small_step((0, 0, 0, 0))[1:])
    assert model.sum(0, 0) == (32767 << 16, 0)
    assert model.read(m.OVERFLOW) == 0
    model.feed_step([(0, big)] + small_step((0, 0, 0, 0))[1:])
    assert model.sum(0, 0) == (m.SUM_MAX, 0)
    assert model.read(m.OVERFLOW) == 0x01

    model.feed_step(small_step((0, 0, 0, 0)))
    assert model.read(m.OVERFLOW) == 0x01
    assert model.write(m.OVERFLOW, 0x01)
    assert model.read(m.OVERFLOW) == 0


def test_negative_sum_clamps_at_minimum():
    model = started(seed_e=(-m.PHASOR_ONE, 0))
    big = face(2, 2, (32767, 0, 0, 0))
    for _ in range(2):
        model.feed_step([(0, big)] + small_step((0, 0, 0, 0))[1:])
    assert model.sum(0, 0) == (m.SUM_MIN, 0)
    assert model.read(m.OVERFLOW) == 0x01


def test_face_order_decides_saturated_result():
    up = face(2, 2, (20000, 0, 0, 0))
    down = face(2, 2, (-20000, 0, 0, 0))
    idle = face(2, 2, (0, 0, 0, 0))

    # every face adds into bank 0 index 0, so the order of arrival decides the clamp
    model = started()
    model.feed_step(list(enumerate([up, up, down, down, idle, idle])))
    assert model.sum(0, 0) == (m.SUM_MAX - 2 * 20000 * 65536, 0)
    assert model.read(m.OVERFLOW) == 0x01

    model = started()
    model.feed_step(list(enumerate([up, down, up, down, idle, idle])))
    assert model.sum(0, 0) == (0, 0)
    assert model.read(m.OVERFLOW) == 0


# phasor rotation

@pytest.mark.parametrize("current, step, expected, clamped", [
    ((3, 0), (32768, 0), (2, 0), False),
    ((1, 0), (32768, 0), (1, 0), False),
    ((-1, 0), (32768, 0), (0, 0), False),
    ((-3, 0), (32768, 0), (-1, 0), False),
    ((0, 3), (0, 32768), (-1, 0), False),
    ((0, -3), (32768, 0), (0, -1), False),
    ((1000, -2000), (m.PHASOR_ONE, 0), (1000, -2000), False),
    ((1000, -2000), (0, m.PHASOR_ONE), (2000, 1000), False),
    ((131071, 0), (131071, 0), (131071, 0), True),
    ((131071, 0), (-131072, 0), (-131072, 0), True),
    ((131071, 131071), (0, 131071), (-131072, 131071), True),
])
def test_rotation_rounds_half_up_and_clamps(current, step, expected, clamped):
    assert m.rotate(current, step) == (expected, clamped)


def rotate_many(period, count):
    step = m.step_phasor(period)
    phasor = (m.PHASOR_ONE, 0)
    trace = []
    for _ in range(count):
        phasor, clamped = m.rotate(phasor, step)
        trace.append((phasor, clamped))
    return trace


@pytest.mark.parametrize("period", [257, 333, 500])
def test_1023_rotations_stay_in_range(period):
    trace = rotate_many(period, 1023)
    clamps = [n + 1 for n, (_, clamped) in enumerate(trace) if clamped]
    assert clamps == [], f"period {period} clamps at rotations {clamps}"

    # measured over 1,023 rotations: 0.9935 to 1.0028, so the bound below has margin
    for phasor, _ in trace:
        assert all(m.PHASOR_MIN <= part <= m.PHASOR_MAX for part in phasor)
        assert abs(math.hypot(*phasor) / m.PHASOR_ONE - 1) < 0.01


def test_period_257_passes_step_64_without_wrapping():
    trace = rotate_many(257, 66)
    for n in (63, 64, 65):
        phasor = complex(*trace[n - 1][0])
        exact = m.PHASOR_ONE * complex(math.cos(-2 * math.pi * n / 257), math.sin(-2 * math.pi * n / 257))
        assert abs(phasor - exact) < 100
        assert phasor.imag < -65000


def test_q1_17_wraps_at_step_64():
    # the rejected format: 1.0 is 2^17, the 18-bit value wraps instead of clamping
    step = tuple(round(2 ** 17 * f(-2 * math.pi / 257)) for f in (math.cos, math.sin))
    phasor = (2 ** 17 - 1, 0)
    for n in range(1, 100):
        a, b = phasor
        c, d = step
        phasor = (m.signed((a * c - b * d + 2 ** 16) >> 17, 18), m.signed((a * d + b * c + 2 ** 16) >> 17, 18))
        if phasor[1] > 0 and abs(phasor[0]) < 2 ** 16:
            break
    assert n == 64


# seeding and reseeding

def test_start_loads_seeds_and_each_step_rotates():
    seed = (1000, 0)
    model = started(seed_e=seed, seed_h=(0, 1000), step=(0, -m.PHASOR_ONE))
    sample = (2, 0, 3, 0)

    model.feed_step([(0, face(2, 2, sample))] + small_step((0, 0, 0, 0))[1:])
    assert model.sum(0, 0) == (2000, 0)
    assert model.sum(2, 0) == (0, 3000)

    # -j per step
    model.feed_step([(0, face(2, 2, sample))] + small_step((0, 0, 0, 0))[1:])
    assert model.sum(0, 0) == (2000, -2000)
    assert model.sum(2, 0) == (3000, 3000)
    assert model.read(m.STEP) == 2


def run_steps(model, count):
    for _ in range(count):
        model.feed_step(small_step((0, 0, 0, 0)))


def test_reseed_with_arm():
    model = started(seed_e=(m.PHASOR_ONE, 0), step=(0, -m.PHASOR_ONE))
    run_steps(model, 500)
    assert model.set_seeds(0, (777, -5), (6, 7))
    assert model.arm(1)
    assert not model.set_seeds(0, (1, 1), (1, 1))
    run_steps(model, 523)
    assert model.read(m.STEP) == 1023
    assert model.read(m.STATUS) & m.ARMED

    model.feed_step([(0, face(2, 2, (1, 0, 0, 0)))] + small_step((0, 0, 0, 0))[1:])
    assert model.sum(0, 0) == (0, m.PHASOR_ONE)
    assert model.phasor_e[0] == (777, -5)
    assert model.phasor_h[0] == (6, 7)
    assert not model.read(m.STATUS) & m.ARMED
    assert model.read(m.ERROR) == 0

    model.feed_step([(0, face(2, 2, (1, 0, 0, 0)))] + small_step((0, 0, 0, 0))[1:])
    assert model.sum(0, 0) == (777, 65536 - 5)


def test_reseed_without_arm_keeps_rotating():
    model = started(seed_e=(m.PHASOR_ONE, 0), step=(0, -m.PHASOR_ONE))
    assert model.write(m.IRQ_ENABLE, m.IRQ_ERROR)
    run_steps(model, 1023)
    assert not model.irq
    run_steps(model, 1)
    assert model.read(m.ERROR) == m.RESEED_UNARMED
    assert model.irq

    # 1,024 quarter turns bring the phasor back to 1
    assert model.phasor_e[0] == (m.PHASOR_ONE, 0)


def test_arm_after_the_marker_is_late():
    model = started(seed_e=(m.PHASOR_ONE, 0), step=(0, -m.PHASOR_ONE))
    assert model.write(m.IRQ_ENABLE, m.IRQ_ERROR)
    run_steps(model, 1023)
    assert model.set_seeds(0, (5, 5), (5, 5))

    # the marker that ends step 1,023 goes with the step's end
    run_steps(model, 1)
    assert model.read(m.ERROR) == m.RESEED_UNARMED
    assert model.write(m.ERROR, m.RESEED_UNARMED)
    assert model.write(m.IRQ_STATUS, m.IRQ_ERROR)
    assert not model.arm(1)
    assert model.read(m.ERROR) == m.ARM_LATE
    assert model.irq
    assert model.read(m.STATUS) == m.RUNNING
    assert model.set_seeds(0, (777, -5), (6, 7))
    assert not model.arm(0)

    # armed for the next reseed instead
    assert model.arm(2)
    assert model.read(m.STATUS) == m.RUNNING | m.ARMED
    run_steps(model, 1023)
    assert model.read(m.STEP) == 2047
    model.feed_step([(0, face(2, 2, (1, 0, 0, 0)))] + small_step((0, 0, 0, 0))[1:])
    assert model.phasor_e[0] == (777, -5)
    assert model.read(m.STATUS) == m.RUNNING
    assert model.read(m.ERROR) == m.ARM_LATE


def test_arm_before_the_marker_is_taken():
    model = started(seed_e=(m.PHASOR_ONE, 0), step=(0, -m.PHASOR_ONE))
    run_steps(model, 1023)
    assert model.set_seeds(0, (777, -5), (6, 7))
    assert model.arm(1)
    run_steps(model, 1)
    assert model.phasor_e[0] == (777, -5)
    assert model.read(m.ERROR) == 0


def test_seeds_armed_for_a_later_reseed_stay_armed():
    model = started(seed_e=(m.PHASOR_ONE, 0), step=(0, -m.PHASOR_ONE))
    run_steps(model, 10)
    assert model.set_seeds(0, (777, -5), (6, 7))
    assert model.arm(2)
    assert not model.arm(2)
    assert not model.arm(3)
    assert model.read(m.ERROR) == 0
    assert not model.set_seeds(0, (1, 1), (1, 1))
    run_steps(model, 1014)

    # step 1,024 rotates as if unarmed, and the seeds wait for step 2,048
    assert model.read(m.STEP) == 1024
    assert model.read(m.ERROR) == m.RESEED_UNARMED
    assert model.read(m.STATUS) == m.RUNNING | m.ARMED
    assert model.phasor_e[0] == (m.PHASOR_ONE, 0)

    run_steps(model, 1023)
    assert model.phasor_e[0] == (0, m.PHASOR_ONE)
    run_steps(model, 1)
    assert model.phasor_e[0] == (777, -5)
    assert model.phasor_h[0] == (6, 7)
    assert model.read(m.STATUS) == m.RUNNING
    assert model.read(m.ERROR) == m.RESEED_UNARMED


def test_arm_while_stopped_only_for_a_start():
    model = m.Accumulator()
    assert not model.arm(1)
    assert model.read(m.STATUS) == 0
    assert model.read(m.ERROR) == 0
    assert not model.start()
    assert model.read(m.ERROR) == m.START_UNARMED
    assert model.write(m.ERROR, 0x1F)

    # bits [31:16] count only with ARM
    assert model.write(m.CTRL, (1 << 16) | m.ARM) is False
    assert model.arm(0)
    assert model.write(m.CTRL, (7 << 16) | m.START)
    assert model.read(m.STATUS) == m.RUNNING


def test_start_refused_with_seeds_armed_for_a_reseed():
    model = started()
    assert model.arm(1)
    assert model.stop()
    assert model.read(m.STATUS) == m.ARMED
    assert not model.start()
    assert model.read(m.ERROR) == m.START_UNARMED

    # ARM for a start replaces the reseed's
    assert model.arm(0)
    assert model.start()
    assert model.read(m.STATUS) == m.RUNNING


# readout

def test_read_and_clear():
    model = started(seed_e=(m.PHASOR_ONE, m.PHASOR_ONE))
    model.feed_step([(0, face(2, 2, (5, 0, 0, 0)))] + small_step((0, 0, 0, 0))[1:])
    assert model.readout(0x000) == (5 << 16, 5 << 16)
    assert model.readout(0x000, clear=True) == (5 << 16, 5 << 16)
    assert model.readout(0x000) == (0, 0)

    model.feed_step([(0, face(2, 2, (-1, 0, 0, 0)))] + small_step((0, 0, 0, 0))[1:])
    assert model.readout(0x000) == (-65536, -65536)
    assert m.pack_sum(model.readout(0x000)) == 0xFFFF0000_FFFF0000


def test_readout_address_selects_bank_and_index():
    model = started(frequencies=2, geometry=(3, 2), base=[4] * 6)
    sample = (1, 2, 3, 4)
    model.feed_step([(f, face(3, 2, sample if f == 0 else (0, 0, 0, 0))) for f in range(6)])
    for bank in range(8):
        expected = (sample[bank % 4] << 16, 0)
        for index in (4, 5):
            assert model.readout((bank << 10) | index) == expected
        assert model.readout((bank << 10) | 6) == (0, 0)


def test_clear_sweep_keeps_overflow_flags():
    model = started(seed_e=(-131072, 0))
    model.feed_step([(0, face(2, 2, (-32768, 1, 1, 1)))] + small_step((0, 0, 0, 0))[1:])
    assert model.read(m.OVERFLOW) == 0x01
    assert not model.clear()
    model.stop()
    assert model.clear()
    assert all(model.sum(bank, 0) == (0, 0) for bank in range(8))
    assert model.read(m.OVERFLOW) == 0x01


# expansion

def test_index_formula_with_odd_point_count():
    # 4 x 2 samples give 3 points: pair 0 holds points 0 and 1, pair 1 holds point 2 alone
    model = started(frequencies=2, geometry=(4, 2), base=[10] * 6, mapping=[REVERSED] * 6)
    samples = [
        [(1, 2, 3, 4), (1, 2, 3, 4), (10, 20, 30, 40), (100, 200, 300, 400)],
        [(1, 2, 3, 4), (1, 2, 3, 4), (10, 20, 30, 40), (100, 200, 300, 400)],
    ]
    points = m.face_points(samples)
    assert points == [(1, 2, 3, 4), (1, 11, 17, 4), (10, 110, 165, 40)]

    issued = model.feed_face(0, samples)
    assert issued == 24
    for f in range(2):
        for slot in range(8):
            bank = REVERSED[slot]
            assert model.sum(bank, 10 + f)[0] == points[slot // 4][slot % 4] << 16
            expected = points[2][slot] << 16 if slot < 4 else 0
            assert model.sum(bank, 12 + f)[0] == expected
    assert model.sum(0, 14) == (0, 0)


def test_issue_order_is_pair_then_frequency_then_slot():
    points = [(1, 1, 1, 1)] * 3
    order = [(f, slot, index) for f, slot, _, index, _, _ in m.face_updates(points, 0, IDENTITY, 2)]
    assert order[:8] == [(0, s, 0) for s in range(8)]
    assert order[8:16] == [(1, s, 1) for s in range(8)]
    assert order[16:] == [(0, 0, 2), (0, 1, 2), (0, 2, 2), (0, 3, 2), (1, 0, 3), (1, 1, 3), (1, 2, 3), (1, 3, 3)]


def test_figures_of_the_8x8_box_at_five_frequencies():
    assert m.step_figures([(9, 9)] * 6, 5) == (7680, 960)
    assert m.face_figures(4, 2, 2) == (24, 4)


# start checks and write rules

def test_start_range_check_at_the_boundary():
    model = m.Accumulator()
    assert model.configure(geometry=[(3, 3)] * 6, base=[1022] * 6)
    model.arm()
    assert model.start()

    model = m.Accumulator()
    assert model.configure(geometry=[(3, 3)] * 6, base=[1022] * 5 + [1023])
    model.arm()
    assert not model.start()
    assert model.read(m.ERROR) == m.START_RANGE
    assert model.read(m.STATUS) == m.ARMED


def test_start_refused_when_unarmed():
    model = m.Accumulator()
    assert not model.start()
    assert model.read(m.ERROR) == m.START_UNARMED
    assert model.read(m.IRQ_STATUS) == m.IRQ_ERROR
    assert model.read(m.STATUS) == 0


def test_start_refused_while_running_sets_no_error():
    model = started()
    assert model.arm(1)
    assert not model.start()
    assert model.read(m.ERROR) == 0


def test_stop_at_once_or_after_the_step():
    model = started()
    assert model.stop()
    assert model.read(m.STATUS) == 0

    model = started()
    model.feed_face(0, face(2, 2, (0, 0, 0, 0)))
    assert model.stop()
    assert model.read(m.STATUS) == m.RUNNING | m.STOPPING
    model.feed_step(small_step()[1:])
    assert model.read(m.STATUS) == 0
    assert model.read(m.STEP) == 1
    with pytest.raises(RuntimeError):
        model.feed_face(0, face(2, 2, (0, 0, 0, 0)))


def test_refused_writes_leave_registers_unchanged():
    model = m.Accumulator(nfreq=8)
    assert model.read(m.MAP) == m.MAP_IDENTITY
    assert not model.write(m.MAP, 0x00FAC680)
    assert model.read(m.MAP) == m.MAP_IDENTITY
    assert not model.write(m.NFREQ_ACT, 0)
    assert not model.write(m.NFREQ_ACT, 9)
    assert model.write(m.NFREQ_ACT, 0x28)
    assert model.read(m.NFREQ_ACT) == 8
    assert not model.write(m.GEOM, 0x00020001)
    assert not model.write(m.GEOM, 0x01010002)
    assert model.read(m.GEOM) == m.GEOM_RESET
    assert not model.write(m.STEP_PHASOR + 8 * 8, 1)
    assert not model.write(m.SEED + 16 * 8, 1)
    assert not model.write(m.CTRL, m.START | m.ARM)
    assert not model.write(0x030, 1)
    assert model.read(m.CONFIG) == 8
    assert model.read(m.ID) == m.ID_VALUE

    model = started()
    assert not model.write(m.SCALE, 1)
    assert not model.write(m.BASE, 1)
    assert not model.set_step_phasor(0, (1, 1))
    assert model.set_seeds(0, (1, 1), (1, 1))


def test_face_number_above_five_is_dropped():
    model = started()
    assert model.feed_face(6, face(2, 2, (1, 1, 1, 1))) == 0
    assert model.read(m.ERROR) == m.FRAMING
    assert all(model.sum(bank, 0) == (0, 0) for bank in range(8))
    model.feed_step(small_step())
    assert model.read(m.STEP) == 1


def test_core_reset_keeps_sums():
    model = started(frequencies=2, scale=3)
    model.feed_step(small_step((8, 0, 0, 0)))
    assert model.sum(0, 0) == (6 * 8 << 13, 0)
    model.reset()
    assert model.read(m.STATUS) == 0
    assert model.read(m.NFREQ_ACT) == 1
    assert model.read(m.SCALE) == 0
    assert model.sum(0, 0) == (6 * 8 << 13, 0)

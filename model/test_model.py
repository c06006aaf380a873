#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py - arithmetic and set corner cases of the model
# ----------------------------------------------------------------------------
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chives_model as cm


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def test_round_half_up():
    assert cm.round_shift(1 << 15, 16) == 1
    assert cm.round_shift((1 << 15) - 1, 16) == 0
    assert cm.round_shift(-(1 << 15), 16) == 0
    assert cm.round_shift(-(1 << 15) - 1, 16) == -1
    assert cm.round_shift(3, 1) == 2
    assert cm.round_shift(-3, 1) == -1
    assert cm.round_shift(-5, 0) == -5


def test_output_rounding():
    assert cm.output_round((512, -512), 10) == (1, 0)
    assert cm.output_round((511, -513), 10) == (0, -1)
    assert cm.output_round(((1 << 25) - 1, -(1 << 25)), 10) == (32767, -32768)
    assert cm.output_round((32767 * 1024 + 511, -32768 * 1024 - 512), 10) == (32767, -32768)
    assert cm.output_round((32767 * 1024 + 512, -32768 * 1024 - 513), 10) == (32767, -32768)
    assert cm.output_round((40000, -40000), 0) == (32767, -32768)
    assert cm.output_round((3, -3), 15) == (0, 0)


def test_operand_saturation():
    assert cm.operand((131063, -131072)) == (8191, -8192)
    assert cm.operand((131064, -131064)) == (8191, -8191)
    assert cm.operand((131071, 131071)) == (8191, 8191)
    assert cm.ChivesSlice.operand_wrapped((131071, 0)) == (-8192, 0)
    assert cm.operand((-9, -8)) == (-1, 0)


def test_o2_wrap_case():
    # First-plan arithmetic: 14-bit weight times 14-bit step, rounded without saturation
    real = 8191 * 8191 - (-111) * 111
    first_plan = cm.to_signed(cm.round_shift(real, 13), 14)
    assert first_plan == -8192

    # Same rotation with 18-bit weights and d = s - 1
    weight = cm.reload_weight((8191, -111))
    step = (-8, 888)
    rotated = cm.rotate(weight, step)
    assert rotated == (131064, 0)
    assert cm.operand(rotated) == (8191, 0)


def test_rotation_saturation():
    assert cm.rotate((131071, 0), (0, 0)) == (131071, 0)
    assert cm.rotate((131071, 0), (100, 0)) == (131071, 0)
    assert cm.rotate((-131072, 0), (100, 0)) == (-131072, 0)
    assert cm.rotate((0, 131000), (0, -8192)) == (16375, 131000)
    assert cm.rotate((1 << 16, 0), (0, 1)) == (1 << 16, 1)


def test_full_scale_checkpoint_reaches_axis():
    weight = cm.reload_weight((8151, -818))
    for _ in range(10):
        weight = cm.rotate(weight, (-3, 655))
    assert weight == (131071, -10)
    assert cm.operand(weight) == (8191, -1)


def test_array_forms_match():
    rng = random.Random(7)
    values = [(rng.randrange(-131072, 131072), rng.randrange(-131072, 131072),
               rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(2000)]
    values += [(131071, 131071, 8191, 8191), (-131072, -131072, -8192, -8192),
               (131071, -131072, -8192, 8191), (131064, 0, 0, 0)]
    w_i, w_q, d_i, d_q = (np.array(column, dtype=np.int64) for column in zip(*values))
    r_i, r_q = cm.rotate_array(w_i, w_q, d_i, d_q)
    o_i, o_q = cm.operand_array(w_i, w_q)
    u_i, u_q = cm.operand_array(w_i, w_q, saturation=False)
    for index, (a, b, c, d) in enumerate(values):
        assert cm.rotate((a, b), (c, d)) == (r_i[index], r_q[index])
        assert cm.operand((a, b)) == (o_i[index], o_q[index])
        assert cm.ChivesSlice.operand_wrapped((a, b)) == (u_i[index], u_q[index])


# ----------------------------------------------------------------------------
# Mapping and packing
# ----------------------------------------------------------------------------
def test_pair_mapping():
    seen = set()
    for element in range(cm.ELEMENTS):
        for beam in range(cm.BEAMS):
            pair = cm.pair_of(element, beam)
            assert cm.element_beam(pair) == (element, beam)
            seen.add(pair)
    assert seen == set(range(cm.PAIRS))

    for slot in range(8):
        for lane in range(4):
            pair = slot * 4 + lane
            assert cm.lane_slot(pair, 4) == (lane, slot)
            assert cm.element_beam(pair) == (slot, (lane + slot) % 4)


def test_load_layout():
    rng = random.Random(8)
    checkpoints = [[[(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(4)]
                    for _ in range(8)] for _ in range(64)]
    steps = [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)) for _ in range(32)]
    clean = cm.build_load(checkpoints, steps)
    dirty = cm.build_load(checkpoints, steps, filler=lambda: rng.getrandbits(64))
    assert clean != dirty
    for words in (clean, dirty):
        coef = cm.CoefSet()
        for index, word in enumerate(words):
            coef.write(index, word)
        for point in range(64):
            for element in range(8):
                for beam in range(4):
                    assert coef.checkpoint(point, element, beam) == checkpoints[point][element][beam]
        assert [coef.step(pair) for pair in range(32)] == steps
    assert clean[cm.ckpt_word_index(2, 5, 7)] == clean[2 * 256 + 5 * 4 + 3]


# ----------------------------------------------------------------------------
# Sets and streams
# ----------------------------------------------------------------------------
def unit_load(value):
    checkpoints = [[[(value, 0)] * 4 for _ in range(8)] for _ in range(64)]
    return cm.build_load(checkpoints, [(0, 0)] * 32)


def feed(model, words, last_at=None):
    for index, word in enumerate(words):
        model.load_word(word, index == (len(words) - 1 if last_at is None else last_at))


def ones_beat():
    return sum(cm.pack_iq(1, 0, 10) << (20 * element) for element in range(cm.ELEMENTS))


def beam0_i(result):
    return cm.to_signed(result[0], 16)


def test_load_errors():
    model = cm.ChivesSlice()
    feed(model, unit_load(100)[:500], last_at=499)
    assert model.load_error and model.set_valid == [False, False]

    for word in unit_load(100):
        model.load_word(word, False)
    assert model.set_valid == [False, False]

    feed(model, unit_load(100))
    assert model.set_valid == [True, False] and model.active == 0


def test_swap_same_edge_and_resync():
    model = cm.ChivesSlice(shift=0)
    feed(model, unit_load(100))
    sample = ones_beat()

    assert model.sample(sample, first=False) is None
    assert beam0_i(model.sample(sample, first=True)) == 800

    feed(model, unit_load(200))
    assert model.set_valid == [True, True] and not model.ld_ready()
    assert beam0_i(model.sample(sample, first=True, same_edge=True)) == 800
    assert beam0_i(model.sample(sample, first=True)) == 1600
    assert model.active == 1 and model.set_valid == [False, True]

    model.bist()
    assert model.active == 1 and not model.smp_ready()
    feed(model, unit_load(300))
    assert model.active == 1 and model.set_valid == [False, True]
    assert model.status() == 0b11000
    assert model.sample(sample, first=False) is None
    assert beam0_i(model.sample(sample, first=True)) == 2400


def test_overflow_wraps_to_point_zero():
    model = cm.ChivesSlice(shift=0)
    checkpoints = [[[(point + 1, 0)] * 4 for _ in range(8)] for point in range(64)]
    feed(model, cm.build_load(checkpoints, [(0, 0)] * 32))
    sample = ones_beat()
    assert beam0_i(model.sample(sample, first=True)) == 8
    for _ in range(4095):
        model.sample(sample, first=False)
    assert model.k == 4095 and not model.overflow
    assert beam0_i(model.sample(sample, first=False)) == 8
    assert model.overflow and model.k == 0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = []
    for test in tests:
        try:
            test()
            print(f"{test.__name__}: pass")
        except AssertionError as error:
            failed.append(test.__name__)
            print(f"{test.__name__}: FAIL {error}")
    if failed:
        print(f"MODEL TEST FAIL ({len(failed)} of {len(tests)} tests)")
        return 1
    print(f"MODEL TEST PASS ({len(tests)} tests)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

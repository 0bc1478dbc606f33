"""Hand-worked checks of the reference model and of the committed vectors."""

import dataclasses
import math
import random
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

import gen_cases
from wme_model import (
    OP_DIFFERENCE,
    OP_PRODUCT,
    OP_SOURCE_0,
    OP_SUM,
    Biquad,
    SlotConfig,
    SourceConfig,
    arithmetic,
    interpolate,
    output_round,
    phase_coefficients,
    run_slot,
    stale_after_apply,
    start_samples,
    table_from_coefficients,
    tagged,
)

IDENTITY = table_from_coefficients([[16384]] * 256)
PHASE_RAMP = table_from_coefficients([[64 * p] for p in range(256)])


def config(rates=(0, 0), phases=(0, 0), deskews=(0, 0), **fields):
    sources = [SourceConfig(rate=r, deskew=d, phase=p) for r, d, p in zip(rates, deskews, phases)]
    return SlotConfig(enable=1, src0=sources[0], src1=sources[1], **fields)


def data(outputs):
    return [o.data for o in outputs]


# whole slot, one-tap table
def test_identity_sum_and_difference():
    first = [100, -37, 2047, -2048]
    second = [5, 6, -2048, 0]
    outputs = run_slot(config(), IDENTITY, tagged(first), tagged(second))
    assert data(outputs) == [1680, -496, -16, -32768]
    assert not any(o.overflow for o in outputs)

    outputs = run_slot(config(op=OP_DIFFERENCE), IDENTITY, tagged(first), tagged(second))
    assert data(outputs) == [1520, -688, 32767, -32768]
    assert [o.saturations for o in outputs] == [(), (), ("arith+", "output+"), ()]


def test_identity_product_with_gain_and_offset():
    slot = config(op=OP_PRODUCT, gain=0x2000, offset=-40)
    outputs = run_slot(slot, IDENTITY, tagged([1024, -512]), tagged([512, 512]))

    # first step: product 4096, 32768 after gain 2.0, 32728 after the offset
    assert data(outputs) == [8182, -4106]


def test_sequence_stops_at_missing_sample():
    outputs = run_slot(config(), IDENTITY, tagged([1, 2, 3]), tagged([0] * 10))
    assert len(outputs) == 3


def test_disabled_slot_has_no_outputs():
    disabled = SlotConfig(enable=0)
    assert run_slot(disabled, IDENTITY, tagged([1, 2]), tagged([3, 4])) == []


def test_start_tag():
    stream = [0x005, 0x006, 0x1007, 0x008]
    assert start_samples(stream) == [7, 8]
    assert start_samples([0x005, 0x006]) == []
    outputs = run_slot(config(), IDENTITY, stream, tagged([0, 0, 0]))
    assert data(outputs) == [112, 128]


def test_stale_first_samples_are_dropped():
    stream = [0x005, 0x1007, 0x008, 0x1009, 0x00A, 0x100B, 0x00C]
    assert start_samples(stream, 0) == [7, 8, 9, 10, 11, 12]
    assert start_samples(stream, 1) == [9, 10, 11, 12]
    assert start_samples(stream, 2) == [11, 12]
    assert start_samples(stream, 3) == []


def test_stale_count_after_apply():
    # one source sent the record's first sample and the other did not
    assert stale_after_apply((0, 0), (True, False), False) == (0, 1)
    assert stale_after_apply((0, 0), (False, True), False) == (1, 0)
    # both, neither, or a slot that had started owe nothing more
    assert stale_after_apply((0, 1), (True, True), False) == (0, 1)
    assert stale_after_apply((0, 1), (False, False), False) == (0, 1)
    assert stale_after_apply((0, 0), (True, False), True) == (0, 0)
    # repeated applies add up to the limit
    assert stale_after_apply((0, 2), (True, False), False) == (0, 3)
    assert stale_after_apply((0, 3), (True, False), False) == (0, 3)


def test_late_source_record():
    # record A reached the slot on source 0 only, then the slot was applied again (record B)
    record_a = tagged([2000] * 6)
    record_b = tagged([100] * 6)
    outputs = run_slot(config(op=OP_DIFFERENCE), IDENTITY, record_b, record_a + record_b,
                       stale=stale_after_apply((0, 0), (True, False), False))
    assert data(outputs) == [0] * 6
    shifted = run_slot(config(op=OP_DIFFERENCE), IDENTITY, record_b, record_a + record_b)
    assert data(shifted) == [16 * (100 - 2000)] * 6


# deskew
def test_deskew_zero_fill():
    samples = [10, 20, 30, 40, 50]
    outputs = run_slot(config(deskews=(2, 0)), IDENTITY, tagged(samples), tagged([0] * 5))
    assert data(outputs) == [0, 0, 160, 320, 480]


def test_deskew_127():
    samples = list(range(1, 131))
    outputs = run_slot(config(deskews=(0, 127)), IDENTITY, tagged([0] * 130), tagged(samples))
    assert data(outputs) == [0] * 127 + [16, 32, 48]


# phase accumulators and consumption
def test_ratio_2_fractional_start():
    # phases 200, 72, 200, 72, ... so the carries fall on the odd steps
    outputs = run_slot(config(rates=(1, 0), phases=(200, 0)), PHASE_RAMP, tagged([16] * 8), tagged([0] * 8))
    assert data(outputs) == [200, 72] * 4

    outputs = run_slot(config(rates=(1, 0), phases=(200, 0)), IDENTITY, tagged([1, 2, 3, 4]), tagged([0] * 10))
    assert data(outputs) == [16 * n for n in (1, 2, 2, 3, 3, 4, 4)]


def test_ratio_4_fractional_start():
    outputs = run_slot(config(rates=(2, 0), phases=(100, 0)), PHASE_RAMP, tagged([16] * 3), tagged([0] * 8))
    assert data(outputs) == [100, 164, 228, 36, 100, 164, 228, 36]

    # phases 192, 0, 64, 128, 192, 0: carries on steps 1, 5, 9
    outputs = run_slot(config(rates=(2, 0), phases=(192, 0)), IDENTITY, tagged([1, 2, 3]), tagged([0] * 20))
    assert data(outputs) == [16 * n for n in (1, 2, 2, 2, 2, 3, 3, 3, 3)]


def test_steps_without_consumption_continue_after_the_data():
    outputs = run_slot(config(rates=(2, 2)), IDENTITY, tagged([1, 2]), tagged([0, 0]))
    assert data(outputs) == [16] * 4 + [32] * 4


def test_reserved_rate_code_and_op_3():
    slot = SlotConfig.decode([1 | 3 << 1, 3 | 64 << 16, 16 << 16, 0x1000, 0, 0x10000, 0, 0, 0, 0])
    assert slot.op == OP_SOURCE_0
    assert slot.src0.ratio == 4

    # source 1 adds nothing, but its samples are still consumed one per step
    outputs = run_slot(slot, PHASE_RAMP, tagged([16] * 2), tagged([16] * 8))
    assert data(outputs) == [64, 128, 192, 0, 64, 128, 192]
    assert len(run_slot(slot, PHASE_RAMP, tagged([16] * 2), tagged([16] * 5))) == 5


def test_register_words():
    slot = config(rates=(2, 1), phases=(200, 7), deskews=(127, 3), op=OP_PRODUCT, filter=1, gain=-2, offset=-1,
                  b0=-131072, a1=131071)
    words = slot.register_words()
    assert words == [0b1101, 2 | 127 << 8 | 200 << 16, 1 | 3 << 8 | 7 << 16, 0xFFFE, 0x3FFFF, 0x20000, 0, 0, 0x1FFFF, 0]
    assert SlotConfig.decode(words) == slot
    unused = [0xFFFFFFF0, 0xFF0080FC, 0xFF0080FC, 0xFFFF0000] + [0xFFFC0000] * 6
    assert SlotConfig.decode([word | mask for word, mask in zip(words, unused)]) == slot
    assert [address for address, _ in slot.register_writes(1)] == list(range(0x140, 0x168, 4))


# saturation points
def test_interpolator_saturation():
    assert interpolate([32767], [1024]) == (32767, False)
    assert interpolate([32767], [1025]) == (32767, True)
    assert interpolate([32767], [-1024]) == (-32767, False)
    assert interpolate([32767], [-1025]) == (-32768, True)
    assert interpolate([16384], [-2048]) == (-32768, False)

    outputs = run_slot(config(), table_from_coefficients([[32767]] * 256), tagged([1025, -1025]), tagged([0, 0]))
    assert data(outputs) == [32767, -32768]
    assert [o.saturations for o in outputs] == [("interp0+",), ("interp0-",)]


def test_arithmetic_rounding_and_saturation():
    assert arithmetic(OP_SUM, 1, 0, 512, 0) == (1, False)
    assert arithmetic(OP_SUM, -1, 0, 512, 0) == (0, False)
    assert arithmetic(OP_SUM, 32767, 0, 0x1000, 3) == (131071, False)
    assert arithmetic(OP_SUM, 32767, 0, 0x1000, 4) == (131071, True)
    assert arithmetic(OP_SUM, -32768, 0, 0x1000, 0) == (-131072, False)
    assert arithmetic(OP_SUM, -32768, 0, 0x1000, -1) == (-131072, True)
    assert arithmetic(OP_DIFFERENCE, -32768, 32767, 0x1000, 0) == (-131072, True)
    assert arithmetic(OP_PRODUCT, -32768, -32768, 0x1000, 0) == (131071, True)
    assert arithmetic(OP_PRODUCT, 32767, -32768, 0x1000, 0) == (-131068, False)
    assert arithmetic(OP_SOURCE_0, 100, 20, 0x1000, 0) == (400, False)
    assert arithmetic(OP_SOURCE_0, 32767, -32768, 0x1000, 3) == (131071, False)
    assert arithmetic(OP_SOURCE_0, -32768, -32768, 0x1000, -1) == (-131072, True)


def test_source_0_alone_flags_only_its_own_saturations():
    table = table_from_coefficients([[32767]] * 256)
    first = tagged([100, 1025, -1025, 0])
    second = tagged([1025, -1025, 7, -1025])
    outputs = run_slot(config(op=OP_SOURCE_0), table, first, second)
    assert data(outputs) == [3200, 32767, -32768, 0]
    assert [o.saturations for o in outputs] == [(), ("interp0+",), ("interp0-",), ()]

    outputs = run_slot(config(op=OP_SUM), table, first, second)
    assert [o.saturations[0] for o in outputs] == ["interp1+", "interp0+", "interp0-", "interp1-"]


def test_source_0_alone_is_the_sum_with_a_silent_source_1():
    rng = random.Random(3)
    first = [rng.randint(-2048, 2047) for _ in range(300)]
    second = [rng.choice((-2048, 2047)) for _ in range(300)]
    settings = dict(rates=(1, 0), phases=(70, 190), deskews=(3, 11), filter=1, gain=-0x1777, offset=0x2345,
                    **gen_cases.LOW_PASS_A)
    table = gen_cases.interpolator_table(5)
    alone = run_slot(config(op=OP_SOURCE_0, **settings), table, tagged(first), tagged(second), 5)
    silent = run_slot(config(op=OP_SUM, **settings), table, tagged(first), tagged([0] * 300), 5)
    summed = run_slot(config(op=OP_SUM, **settings), table, tagged(first), tagged(second), 5)
    assert len(alone) == 300
    assert alone == silent
    assert any("interp1+" in o.saturations for o in summed)
    assert any("interp1-" in o.saturations for o in summed)


def test_biquad_saturation_feeds_back_the_clamped_output():
    section = Biquad(0x1FFFF, 0, 0, -0x10000, 0)
    assert section.step(131071) == (131071, True)
    assert section.step(0) == (131071, False)

    section = Biquad(0x1FFFF, 0, 0, 0, 0)
    assert section.step(-131072) == (-131072, True)
    assert section.step(-65536) == (-131071, False)


def test_output_rounding():
    assert output_round(131069) == (32767, False)
    assert output_round(131070) == (32767, True)
    assert output_round(-131072) == (-32768, False)
    assert [output_round(y)[0] for y in (-3, -2, 1, 2)] == [-1, 0, 0, 1]


# biquad responses
def test_first_order_impulse_response():
    section = Biquad(0x8000, 0, 0, -0x8000, 0)
    response = [section.step(x)[0] for x in [4000] + [0] * 13]
    assert response == [2000, 1000, 500, 250, 125, 63, 32, 16, 8, 4, 2, 1, 1, 1]


def test_second_order_impulse_response():
    section = Biquad(0x10000, 0, 0, 0, 0x8000)
    response = [section.step(x)[0] for x in [1000] + [0] * 14]
    assert response == [1000, 0, -500, 0, 250, 0, -125, 0, 63, 0, -31, 0, 16, 0, -8]

    section = Biquad(0, 0, 0x10000, 0, 0)
    assert [section.step(x)[0] for x in (7, 0, 0, 0)] == [0, 0, 7, 0]


@pytest.mark.parametrize("name", ["LOW_PASS_A", "LOW_PASS_B", "STRONG_FEEDBACK"])
def test_filters_have_unity_dc_gain(name):
    coefficients = getattr(gen_cases, name)
    section = Biquad(**coefficients)
    response = [section.step(40000)[0] for _ in range(6000)]

    # y is rounded inside the loop, so the settled value may sit within a dead band of
    # half an LSB over 1 + a1 + a2 (100 LSB for the strong feedback section)
    dead_band = 0.5 * (1 << 16) / ((1 << 16) + coefficients["a1"] + coefficients["a2"])
    assert response[-1] == response[-2]
    assert abs(response[-1] - 40000) <= dead_band + 1


def test_filter_through_the_slot():
    slot = config(filter=1, **gen_cases.LOW_PASS_A)
    outputs = run_slot(slot, IDENTITY, tagged([500] * 200), tagged([0] * 200))
    assert abs(outputs[-1].data - 8000) <= 1
    assert not any(o.overflow for o in outputs)


# coefficient table
@pytest.mark.parametrize("taps", [5, 6, 7])
def test_table_layout_and_gain(taps):
    table = gen_cases.interpolator_table(taps)
    rows = phase_coefficients(table, 8)
    assert len(table) == 1024
    for row in rows:
        assert sum(row) == 16384
        assert row[taps:] == [0] * (8 - taps)
    assert rows[0] == [16384 if j == (taps + 1) // 2 else 0 for j in range(8)]


def test_table_word_order():
    table = table_from_coefficients([[1, 2, 3, 4, 5, 6, 7, -8]] * 256)
    assert table[:4] == [0x00020001, 0x00040003, 0x00060005, 0xFFF80007]


def test_half_phase_is_symmetric():
    row = gen_cases.interpolator_rows(6)[128]
    assert row == row[::-1]


def test_interpolator_follows_a_slow_tone():
    period = 32
    amplitude = 1000
    samples = [round(amplitude * math.sin(2 * math.pi * i / period)) for i in range(80)]
    slot = config(rates=(2, 0), phases=(40, 0))
    outputs = run_slot(slot, gen_cases.interpolator_table(6), tagged(samples), tagged([0] * 400))
    phase = 40
    newest = 0
    for step, output in enumerate(outputs):
        if step:
            phase += 64
            newest += phase >= 256
            phase %= 256
        if newest < 6:
            continue
        ideal = 16 * amplitude * math.sin(2 * math.pi * (newest - 3 + phase / 256) / period)
        assert abs(output.data - ideal) < 0.01 * 16 * amplitude


# vectors
def test_saturation_case_reaches_every_point():
    _, cases = gen_cases.build_cases(6)
    saturation = next(case for case in cases if case.name == "saturation")
    counts = Counter(kind for outputs in saturation.outputs for o in outputs for kind in o.saturations)
    for kind in gen_cases.SATURATION_KINDS:
        if kind != "output-":
            assert counts[kind] > 0, kind
    assert counts["output-"] == 0
    assert any(o.saturations == ("output+",) for o in saturation.outputs[0])

    # each flag must also be the only one of some output, or a lost flag would go unseen
    alone = Counter(o.saturations[0] for outputs in saturation.outputs for o in outputs if len(o.saturations) == 1)
    for kind in ("interp0+", "interp0-", "interp1+", "interp1-", "arith-", "biquad-", "output+"):
        assert alone[kind] > 0, kind


def booth_digits(value, bits):
    """(position, window, digit) of each digit of the radix-4 Booth recoding of a two's complement value."""
    extended = (value & ((1 << bits) - 1)) << 1
    digits = set()
    for i in range(bits // 2):
        window = extended >> (2 * i) & 7
        digits.add((i, window, (window & 1) + (window >> 1 & 1) - 2 * (window >> 2)))
    return digits


def test_gains_use_every_booth_window():
    _, cases = gen_cases.build_cases(6)
    seen = set()
    for case in cases:
        for config in case.configs:
            if config.enable:
                seen |= {(i, window) for i, window, _ in booth_digits(config.gain, 16)}

    # the lowest window ends in the zero below bit 0
    assert seen == {(i, window) for i in range(8) for window in range(8) if i > 0 or window % 2 == 0}


@pytest.mark.parametrize("slot", [0, 1])
def test_feedback_coefficients_use_every_booth_digit(slot):
    _, cases = gen_cases.build_cases(6)
    seen = {"a1": set(), "a2": set()}
    for case in cases:
        for k, config in enumerate(case.configs):
            # the bench runs the rate cases in both slots
            if config.filter and (k == slot or case.name.startswith("rates")):
                for name in seen:
                    seen[name] |= {(i, digit) for i, _, digit in booth_digits(getattr(config, name), 18) if digit}
    every = {(i, digit) for i in range(9) for digit in (-2, -1, 1, 2) if (i, digit) != (0, 2)}
    assert seen["a1"] == every

    # a2 lies within (-1, 1), so its top digit is never 2 or -2
    assert seen["a2"] == {(i, digit) for i, digit in every if i < 8 or abs(digit) == 1}


@pytest.mark.parametrize("index", range(len(gen_cases.SECTIONS)))
def test_sections_are_stable_and_scaled(index):
    coefficients = gen_cases.SECTIONS[index]
    a1 = coefficients["a1"] / (1 << 16)
    a2 = coefficients["a2"] / (1 << 16)

    # stability triangle of a second-order section
    assert abs(a2) < 1 and abs(a1) < 1 + a2
    assert coefficients["b1"] != 0 and coefficients["b2"] != 0

    # the impulse response stays in range and dies down to, at most, a small limit cycle of the
    # rounding inside the loop
    section = Biquad(**coefficients)
    response = [section.step(x)[0] for x in [100000] + [0] * 300]
    assert max(abs(y) for y in response) < 131072
    assert max(abs(y) for y in response[-20:]) < 16


def test_workload_has_no_overflow():
    _, cases = gen_cases.build_cases(6)
    workload = next(case for case in cases if case.name == "workload")
    assert [len(outputs) for outputs in workload.outputs] == [600, 600]
    assert not any(o.overflow for outputs in workload.outputs for o in outputs)


def test_deskew_a_difference_cancels():
    _, cases = gen_cases.build_cases(6)
    deskew = next(case for case in cases if case.name == "deskew_a")
    assert all(o.data == 0 for o in deskew.outputs[0][130:])
    assert any(o.data != 0 for o in deskew.outputs[0][:130])


def test_rounding_case_stays_at_the_rounding_steps():
    table, cases = gen_cases.build_cases(6)
    rounding = next(case for case in cases if case.name == "rounding")
    rows = phase_coefficients(table, 6)
    near = [0, 0]
    for k, config in enumerate(rounding.configs):
        samples = [start_samples(stream) for stream in rounding.streams[2 * k:2 * k + 2]]
        lines = [[0] * 6, [0] * 6]
        section = Biquad(config.b0, config.b1, config.b2, config.a1, config.a2)
        for n in range(len(samples[0])):
            lines = [[samples[i][n]] + lines[i][:-1] for i in (0, 1)]
            a, _ = interpolate(rows[config.src0.phase], lines[0])
            b, _ = interpolate(rows[config.src1.phase], lines[1])
            x, _ = arithmetic(config.op, a, b, config.gain, config.offset)
            if k == 0:
                near[k] += gen_cases.near_step(config.b0 * x + section.s1, 16, 64) is not None
                section.step(x)
            else:
                near[k] += gen_cases.near_step(a * b, 15, 64) is not None
    assert [len(outputs) for outputs in rounding.outputs] == [600, 600]
    assert near[0] > 580 and near[1] > 580
    assert not any(o.overflow for outputs in rounding.outputs for o in outputs)


def test_apply_b_continues_the_workload():
    table, cases = gen_cases.build_cases(6)
    workload, apply_b = (next(case for case in cases if case.name == name) for name in ("workload", "apply_b"))
    assert apply_b.configs[1] == workload.configs[1]
    assert not any(word & 0x1000 for stream in apply_b.streams[2:] for word in stream)
    streams = [workload.streams[n] + apply_b.streams[n] for n in (2, 3)]
    assert run_slot(workload.configs[1], table, *streams) == workload.outputs[1] + apply_b.outputs[1]


def hidden_saturations(table, case, k):
    """Saturations of a slot of a case run with the sum in place of its operation."""
    config = dataclasses.replace(case.configs[k], op=OP_SUM)
    outputs = run_slot(config, table, *case.streams[2 * k:2 * k + 2], 6)
    return Counter(kind for o in outputs for kind in o.saturations)


def test_op_3_cases_cover_rates_deskew_and_filter():
    _, cases = gen_cases.build_cases(6)
    seen = set()
    for case in cases:
        for config in case.configs:
            if config.enable and config.op == OP_SOURCE_0:
                seen.add((config.src0.ratio, config.filter, config.src0.deskew > 0 or config.src1.deskew > 0))
    assert {ratio for ratio, _, _ in seen} == {1, 2, 4}
    assert {(ratio, deskew) for ratio, _, deskew in seen} >= {(1, True), (2, True), (4, True)}
    assert {filtered for _, filtered, _ in seen} == {0, 1}


@pytest.mark.parametrize("name, slots", [("alone_a", (0, 1)), ("alone_c", (0,))])
def test_op_3_hides_the_saturation_of_source_1(name, slots):
    table, cases = gen_cases.build_cases(6)
    case = next(case for case in cases if case.name == name)
    for k in slots:
        assert case.configs[k].op == OP_SOURCE_0
        assert not any(o.overflow for o in case.outputs[k])
        hidden = hidden_saturations(table, case, k)
        assert hidden["interp1+"] > 10 and hidden["interp1-"] > 10
        assert hidden["interp0+"] == hidden["interp0-"] == 0


def test_alone_c_differs_from_the_sum_only_in_source_1():
    table, cases = gen_cases.build_cases(6)
    case = next(case for case in cases if case.name == "alone_c")
    assert dataclasses.replace(case.configs[0], op=OP_SUM) == case.configs[1]
    assert case.streams[:2] == case.streams[2:]

    # the sum flags exactly the steps where source 1 saturates
    flags = Counter(kind for o in case.outputs[1] for kind in o.saturations)
    assert flags == hidden_saturations(table, case, 0)
    assert sum(o.overflow for o in case.outputs[1]) > 20
    assert [o.data for o in case.outputs[0]] != [o.data for o in case.outputs[1]]


def test_alone_b_keeps_the_other_flags():
    _, cases = gen_cases.build_cases(6)
    case = next(case for case in cases if case.name == "alone_b")
    assert all(config.op == OP_SOURCE_0 for config in case.configs)
    counts = Counter(kind for outputs in case.outputs for o in outputs for kind in o.saturations)
    alone = Counter(o.saturations[0] for outputs in case.outputs for o in outputs if len(o.saturations) == 1)
    for kind in ("interp0-", "biquad-", "output+"):
        assert alone[kind] > 0, kind

    # a positive saturation of x or y always rounds to 32768 at the output too
    assert counts["arith+"] > 0 and counts["biquad+"] > 0
    assert counts["interp1+"] == counts["interp1-"] == 0


def test_committed_vectors_are_fresh():
    script = Path(__file__).with_name("gen_cases.py")
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

#!/usr/bin/env python3
"""Test vectors of the waveform math engine, computed by the reference model.

Every case is one $readmemh file tests/cases/NAME.hex of 32-bit words with @ address
markers (array of 0x3800 words). Its first line names the command that wrote it.

  @0000  header: magic 0x574D4543, config write count Nc, sample counts of
         src0 slot 0, src1 slot 0, src0 slot 1, src1 slot 1, output counts of
         slot 0 and slot 1, TAPS, flags (bit 0: table included), rest 0
  @0010  Nc (address, data) pairs of APB writes: every SLOTk register of both
         slots, then APPLY (3, or 1 in apply_b)
  @0100  coefficient table, word 4p + w is the word at 0x1000 + 16p + 4w
  @0800  src0 slot 0 samples, @1000 src1 slot 0, @1800 src0 slot 1,
         @2000 src1 slot 1 (bits 11:0 sample, bit 12 start tag on the first)
  @2800  expected outputs of slot 0, @3000 of slot 1 ({overflow, data[15:0]})

The table is a windowed-sinc (Lanczos) fractional-delay interpolator with unity DC
gain in every phase. Phase p interpolates at TAPS/2 rounded up, minus p/256, source
samples behind the newest one, so phase 0 is a plain delay. It is the same in every file.

  workload    both slots R = 1 on tones with noise, low-pass filters, no overflow
  rates_a     product at R (1, 2) and sum at R (2, 1), start phases (0, 64), (128, 200)
  rates_b     difference at R (1, 4) and product at R (4, 1)
  rates_c     sum at R (2, 4) and difference at R (4, 2)
  rates_d     product at R (2, 2) and op 3 (source 0 alone) at R (4, 4), slot 1 with
              the reserved rate code 3
  deskew_a    D (127, 0) on a copy of source 1 delayed by 127 samples, so the
              difference is zero once the line has filled, and D (0, 127) at R (2, 4)
  deskew_b    D (127, 127) at R (4, 1) and D (5, 64) at R (1, 2)
  saturation  slot 0 saturates both interpolators (full-scale input whose signs
              follow the coefficients, polarity alternating), together and each
              alone, the arithmetic (gain 7.9) and, through the offset, the output
              alone; slot 1 drives a biquad with a1 = -1.99, a2 = 0.995 at its
              resonance into both rails
  single      slot 0 alone, slot 1 disabled while its samples are still sent
  apply_b     follows the workload in the same run: new settings for slot 0 are
              applied (APPLY = 1) while slot 1 keeps running, and the slot 1 blocks
              continue the workload's slot 1 stream and outputs (no start tag)
  rounding    slot 0 keeps the biquad's sum w, slot 1 the product a * b, within 64
              of its rounding step in almost every step, so that an error in their
              low bits changes the output
  alone_a     op 3 at R (1, 1) with the filter and at R (2, 1) without, deskews
              (9, 0) and (3, 45), source 1 overdriven so that its interpolator
              saturates in many steps, and no overflow flag in either slot
  alone_b     op 3 at R (4, 1) with D (127, 12) into a biquad with a1 = -1.99 and
              a2 = 0.995, and at R (1, 4) with D (40, 127), where source 0's
              interpolator, the arithmetic and the output saturate; source 1 at
              full scale in both
  alone_c     the same settings and samples in both slots, op 3 in slot 0 and the
              sum in slot 1, so that only slot 1 flags source 1's saturation
  late_source a source that falls whole records behind: in slot 0, source 1 still owes
              the first sample of one older record (2000s) when the record of 100s
              starts, and in slot 1 source 0 owes two (2000s and -1500s); the
              difference of the two sources is then 0 in every output

Gains, offsets and biquad coefficients have many bits set and both signs, so that every
Booth digit of the gain and of a1 and a2, and every bit of the other multiplicands, is
used. The output rounding can only saturate upwards, because (y + 2) >> 2 of the lowest
18-bit value is exactly -32768.
"""

import argparse
import cmath
import math
import random
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

from wme_model import (
    APPLY_ADDRESS,
    OP_DIFFERENCE,
    OP_PRODUCT,
    OP_SOURCE_0,
    OP_SUM,
    PHASES,
    Biquad,
    SlotConfig,
    SourceConfig,
    arithmetic,
    consumption,
    interpolate,
    run_slot,
    stale_after_apply,
    table_from_coefficients,
    tagged,
)

MAGIC = 0x574D4543
FLAG_TABLE = 1
MAX_SAMPLES = 2048
ADDRESS_CONFIG = 0x0010
ADDRESS_TABLE = 0x0100
ADDRESS_SAMPLES = (0x0800, 0x1000, 0x1800, 0x2000)
ADDRESS_OUTPUTS = (0x2800, 0x3000)
MAX_WRITES = 64

FULL_SCALE = 2047

# 30,000 after an interpolator, so that the sum with a saturated one lies near 2,767
OPPOSITE_LEVEL = 1875

# how near the rounding step of the biquad and the product the rounding case keeps their sums
ROUNDING_WIDTH = 64

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
SATURATION_KINDS = [f"{stage}{sign}" for stage in ("interp0", "interp1", "arith", "biquad", "output") for sign in "+-"]


# coefficient table
def lanczos(x, width):
    if abs(x) >= width:
        return 0.0
    if x == 0:
        return 1.0
    return width * math.sin(math.pi * x) * math.sin(math.pi * x / width) / (math.pi * x) ** 2


def interpolator_rows(taps):
    width = (taps + 1) // 2
    rows = []
    for phase in range(PHASES):
        delay = width - phase / PHASES
        weights = [lanczos(j - delay, width) for j in range(taps)]
        total = sum(weights)
        row = [math.floor(w / total * (1 << 14) + 0.5) for w in weights]

        # put the rounding residue on the largest tap so that the DC gain is exactly 1
        largest = max(range(taps), key=lambda j: abs(weights[j]))
        row[largest] += (1 << 14) - sum(row)
        rows.append(row)
    return rows


def interpolator_table(taps):
    return table_from_coefficients(interpolator_rows(taps))


# biquad sections
def quantize(value):
    return math.floor(value * (1 << 16) + 0.5)


def low_pass(cutoff, quality):
    omega = 2 * math.pi * cutoff
    alpha = math.sin(omega) / (2 * quality)
    scale = 1 + alpha
    a1 = quantize(-2 * math.cos(omega) / scale)
    a2 = quantize((1 - alpha) / scale)
    b0 = quantize((1 - math.cos(omega)) / 2 / scale)

    # b1 takes the residue so that the quantized section has unity DC gain
    b1 = (1 << 16) + a1 + a2 - 2 * b0
    return {"b0": b0, "b1": b1, "b2": b0, "a1": a1, "a2": a2}


def resonator(a1, a2):
    a1 = quantize(a1)
    a2 = quantize(a2)
    total = (1 << 16) + a1 + a2
    b0 = total // 4
    return {"b0": b0, "b1": total - 2 * b0, "b2": b0, "a1": a1, "a2": a2}


def conjugate_pair(radius, frequency):
    """Polynomial in 1/z with the roots radius * exp(+-2j pi frequency)."""
    return (1.0, -2 * radius * math.cos(2 * math.pi * frequency), radius * radius)


def real_pair(first, second):
    """Polynomial in 1/z with the real roots first and second."""
    return (1.0, -(first + second), first * second)


def response(polynomial, frequency):
    inverse = cmath.exp(-2j * math.pi * frequency)
    return polynomial[0] + polynomial[1] * inverse + polynomial[2] * inverse * inverse


def section(poles, zeros, peak=0.9):
    """Section scaled to `peak` at its largest gain, with coefficients at full precision."""
    largest = max(abs(response(zeros, i / 1024) / response(poles, i / 1024)) for i in range(513))
    b0, b1, b2 = (quantize(peak / largest * c) for c in zeros)
    return {"b0": b0, "b1": b1, "b2": b2, "a1": quantize(poles[1]), "a2": quantize(poles[2])}


LOW_PASS_A = low_pass(0.08, 0.707)
LOW_PASS_B = low_pass(0.04, 1.0)
STRONG_FEEDBACK = resonator(-1.99, 0.995)

# Poles of both kinds on both sides of a quarter of the sample rate give a1 and a2 of either sign.
# With the workload's sections and the resonator, each slot sees every value that each Booth digit
# of a1 and a2 can take. The first eight run in both slots, because the bench also swaps the rate
# cases.
SECTIONS = (
    section(conjugate_pair(0.76, 0.267), conjugate_pair(1.0, 0.3)),
    section(real_pair(-0.85, -0.8), real_pair(-1.0, -0.9)),
    section(real_pair(-0.2, 0.36), real_pair(-0.9, 0.5)),
    section(real_pair(-0.55, -0.06), real_pair(-1.0, 0.2)),
    section(conjugate_pair(0.46, 0.046), conjugate_pair(0.95, 0.22)),
    section(conjugate_pair(0.61, 0.41), conjugate_pair(0.95, 0.4)),
    section(conjugate_pair(0.85, 0.072), real_pair(-0.6, -0.3)),
    section(real_pair(-0.4, 0.3), conjugate_pair(0.95, 0.22)),
    section(real_pair(-0.62, 0.36), real_pair(-0.8, 0.1)),
    section(real_pair(-0.76, 0.85), conjugate_pair(0.7, 0.35)),
    section(real_pair(-0.9, 0.63), real_pair(0.3, -0.7)),
)


def slot(op, rates, section=None, deskews=(0, 0), phases=(0, 0), gain=0x1000, offset=0, enable=1):
    sources = [SourceConfig(rate=r, deskew=d, phase=p) for r, d, p in zip(rates, deskews, phases)]
    coefficients = section or {}
    return SlotConfig(enable=enable, op=op, filter=int(section is not None), src0=sources[0], src1=sources[1],
                      gain=gain, offset=offset, **coefficients)


# rate codes, with the reserved one that behaves as R = 4
R1, R2, R4, R4_RESERVED = 0, 1, 2, 3


# signals
def clamp(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, value))


def tone(rng, count, amplitude, period, noise=0.0, start=0.0):
    angle = rng.uniform(0, 2 * math.pi) if start is None else start
    return [clamp(round(amplitude * math.sin(2 * math.pi * i / period + angle) + rng.gauss(0, noise)))
            for i in range(count)]


def quiet(rng, count, noise=8.0):
    return [clamp(round(rng.gauss(0, noise))) for _ in range(count)]


def sign_pattern(coefficients, polarity, blocks):
    """Full-scale blocks whose newest TAPS samples line up with the coefficient signs."""
    block = []
    for c in reversed(coefficients):
        positive = (c >= 0) == (polarity > 0)
        block.append(FULL_SCALE if positive else -FULL_SCALE - 1)
    return block * blocks


def alternating(coefficients, rounds, blocks=2):
    samples = []
    for _ in range(rounds):
        samples += sign_pattern(coefficients, +1, blocks) + sign_pattern(coefficients, -1, blocks)
    return samples


def overdriven(rng, coefficients, count):
    """Full-scale samples that saturate an interpolator at the phase of `coefficients` in many steps."""
    samples = []
    while len(samples) < count:
        samples += alternating(coefficients, 2) + tone(rng, 40, 3000, 16.0, 0, None) + quiet(rng, 12)
    return samples[:count]


# cases
@dataclass
class Case:
    name: str
    configs: tuple
    streams: tuple
    outputs: tuple = None
    apply: int = 3


def sized_streams(configs, steps, signal):
    """Streams that last exactly `steps` steps of each slot."""
    streams = []
    for k, config in enumerate(configs):
        for n, source in enumerate((config.src0, config.src1)):
            streams.append(signal(k, n, consumption(source, steps[k])))
    return streams


def workload_slot1():
    """Slot 1 signals of the workload, long enough for apply_b to continue them."""
    rng = random.Random(7001)
    return [tone(rng, 1000, 800, 57.0, 20, 0.0), tone(rng, 1000, 750, 57.0, 20, 0.9)]


def case_workload(rng):
    configs = (
        slot(OP_SUM, (R1, R1), LOW_PASS_A, gain=0x0D8B, offset=0x1A6B),
        slot(OP_DIFFERENCE, (R1, R1), LOW_PASS_B, phases=(32, 160), gain=-0x0AD7, offset=-0x2D35),
    )
    slot1 = workload_slot1()
    streams = [tone(rng, 600, 700, 41.3, 25), tone(rng, 600, 600, 23.7, 25)] + [s[:600] for s in slot1]
    return Case("workload", configs, [tagged(s) for s in streams])


def case_rates(name, configs, steps, rng):
    def signal(k, n, count):
        return tone(rng, count, 650 + 100 * n, 13.0 + 11 * k + 7 * n, 15, None)

    streams = sized_streams(configs, steps, signal)
    return Case(name, configs, [tagged(s) for s in streams])


def case_rates_a(rng):
    configs = (
        slot(OP_PRODUCT, (R1, R2), SECTIONS[0], phases=(0, 64), gain=0x27DB, offset=-0x0B4D),
        slot(OP_SUM, (R2, R1), SECTIONS[1], phases=(128, 200), gain=0x12BF, offset=0x03A5),
    )
    return case_rates("rates_a", configs, (300, 300), rng)


def case_rates_b(rng):
    configs = (
        slot(OP_DIFFERENCE, (R1, R4), SECTIONS[2], phases=(0, 16), gain=-0x136E, offset=0x1C6F),
        slot(OP_PRODUCT, (R4, R1), SECTIONS[3], phases=(96, 224), gain=-0x54F4, offset=0x05D9),
    )
    return case_rates("rates_b", configs, (320, 320), rng)


def case_rates_c(rng):
    configs = (
        slot(OP_SUM, (R2, R4), SECTIONS[4], phases=(50, 170), gain=0x08F5, offset=-0x0E93),
        slot(OP_DIFFERENCE, (R4, R2), SECTIONS[5], phases=(10, 250), gain=-0x0BB6, offset=-0x02B7),
    )
    return case_rates("rates_c", configs, (400, 400), rng)


def case_rates_d(rng):
    configs = (
        slot(OP_PRODUCT, (R2, R2), SECTIONS[6], phases=(0, 128), gain=-0x66FA, offset=0x0D2D),
        slot(OP_SOURCE_0, (R4, R4_RESERVED), SECTIONS[7], phases=(64, 192), gain=0x1093, offset=-0x1A79),
    )
    return case_rates("rates_d", configs, (400, 400), rng)


def case_deskew_a(rng):
    configs = (
        slot(OP_DIFFERENCE, (R1, R1), deskews=(127, 0), gain=-0x2111),
        slot(OP_SUM, (R2, R4), SECTIONS[10], deskews=(0, 127), phases=(30, 200), gain=-0x0C74, offset=0x2E5B),
    )
    steps = (450, 900)
    common = tone(rng, steps[0] + 127, 900, 31.0, 30)
    slot1 = [tone(rng, consumption(source, steps[1]), 700, 19.0 + 6 * n, 20)
             for n, source in enumerate((configs[1].src0, configs[1].src1))]
    streams = [common[127:], common[:steps[0]]] + slot1
    return Case("deskew_a", configs, [tagged(s) for s in streams])


def case_deskew_b(rng):
    configs = (
        slot(OP_SUM, (R4, R1), SECTIONS[8], deskews=(127, 127), phases=(140, 0), gain=0x07E6, offset=-0x3A97),
        slot(OP_DIFFERENCE, (R1, R2), deskews=(5, 64), phases=(0, 90), gain=-0x05AB, offset=0x0D3B),
    )
    return case_rates("deskew_b", configs, (800, 500), rng)


def case_saturation(rng, table_rows):
    phases = (40, 100)
    gain = round(7.9 * 4096)
    first, second = 120, 80
    level, _ = arithmetic(OP_SUM, 16 * first, 16 * second, gain, 0)

    # offset that puts the DC level exactly at the output's rounding limit
    offset = 131070 - level

    dc = ([first] * 24, [second] * 24)
    patterns = [alternating(table_rows[p], 3) for p in phases]
    quiet_lengths = (40, 20, 20, 40)
    source0 = (dc[0] + quiet(rng, quiet_lengths[0]) + patterns[0] + quiet(rng, quiet_lengths[1] + len(patterns[1]))
               + quiet(rng, quiet_lengths[2]))
    source1 = (dc[1] + quiet(rng, quiet_lengths[0] + len(patterns[0]) + quiet_lengths[1]) + patterns[1]
               + quiet(rng, quiet_lengths[2]))
    sine = [tone(rng, 150, 300, 50.0, 5, start) for start in (0.0, 0.4)]
    source0 += sine[0] + quiet(rng, quiet_lengths[3])
    source1 += sine[1] + quiet(rng, quiet_lengths[3])

    # Each interpolator saturates alone while the other source holds the opposite level, so that
    # the sum stays within the arithmetic's range at gain 7.9 and only that interpolator flags.
    sources = (source0, source1)
    for n in (0, 1):
        for polarity in (1, -1, 1, -1):
            block = sign_pattern(table_rows[phases[n]], polarity, 4)
            sources[n].extend(block)
            sources[1 - n].extend([-polarity * OPPOSITE_LEVEL] * len(block))

    # the resonator rings at about 88.8 samples
    period = 2 * math.pi / math.acos(-STRONG_FEEDBACK["a1"] / (2 * math.sqrt(STRONG_FEEDBACK["a2"] * (1 << 16))))
    drive = tone(rng, 450, 1400, period, 5, 0.0) + quiet(rng, 350, 3)
    configs = (
        slot(OP_SUM, (R1, R1), phases=phases, gain=gain, offset=offset),
        slot(OP_SUM, (R1, R1), STRONG_FEEDBACK, phases=(64, 0), offset=-5000),
    )
    streams = [source0, source1, drive, quiet(rng, len(drive), 3)]
    return Case("saturation", configs, [tagged(s) for s in streams])


def case_single(rng):
    configs = (
        slot(OP_PRODUCT, (R1, R1), gain=0x4FC0, offset=-0x07A5),
        slot(OP_SUM, (R1, R1), enable=0),
    )
    streams = [tone(rng, 400, 800, 29.0, 20), tone(rng, 400, 700, 17.0, 20),
               tone(rng, 200, 500, 23.0, 20), tone(rng, 200, 500, 37.0, 20)]
    return Case("single", configs, [tagged(s) for s in streams])


def near_step(value, step, width):
    """Offset of value from the rounding step of a shift by `step` bits, if within width."""
    offset = (value - (1 << (step - 1))) % (1 << step)
    offset -= (1 << step) if offset >= 1 << (step - 1) else 0
    return offset if -width <= offset < width else None


def biquad_at_rounding_step(config, table_rows, steps, rng):
    """Streams of a slot whose biquad sum w sits within ROUNDING_WIDTH of its rounding step.

    Both sources run at phase 0, a plain delay of `delay` samples, and a gain of 1/64 makes
    x = s0 + s1 + offset. Before each step the sum of the two samples that reach x in that step
    is chosen, among those that put w near the step, as the one nearest a tone.
    """
    assert config.op == OP_SUM and config.gain == 1 << 6 and config.src0.phase == config.src1.phase == 0
    delay = table_rows[0].index(1 << 14)
    section = Biquad(config.b0, config.b1, config.b2, config.a1, config.a2)
    inverse = pow(config.b0, -1, 1 << 16)
    sums = []
    for n in range(steps):
        if n >= delay:
            target = round(3000 * math.sin(2 * math.pi * n / 47.0)) + rng.randint(-200, 200)
            base = config.b0 * config.offset + section.s1
            choices = []
            for distance in range(-ROUNDING_WIDTH, ROUNDING_WIDTH):
                residue = ((1 << 15) + distance - base) * inverse % (1 << 16)
                total = residue if residue < 1 << 15 else residue - (1 << 16)
                if -4096 <= total <= 4094:
                    choices.append(total)
            sums.append(min(choices, key=lambda total: abs(total - target)) if choices else target)
        section.step(config.offset + (sums[n - delay] if n >= delay else 0))
    sums += [0] * delay
    return [total // 2 for total in sums], [total - total // 2 for total in sums]


def product_at_rounding_step(config, table_rows, steps, rng):
    """Streams of a slot whose product a * b sits within ROUNDING_WIDTH of its rounding step.

    In each step source 1's sample follows a tone, moved by a few units until b is odd, and source
    0's sample is then chosen, among those that put a * b near the step, as the one nearest a tone.
    """
    rows = [table_rows[config.src0.phase], table_rows[config.src1.phase]]
    newest = rows[0][0]
    assert newest > 0
    lines = [[0] * len(rows[0]), [0] * len(rows[1])]
    streams = ([], [])
    for n in range(steps):
        target = [round(1200 * math.sin(2 * math.pi * n / period)) + rng.randint(-100, 100)
                  for period in (29.0, 41.0)]

        # source 1, with b odd so that it has an inverse
        for shift in (0, 1, -1, 2, -2, 3, -3):
            sample = target[1] + shift
            b, _ = interpolate(rows[1], [sample] + lines[1][:-1])
            if b % 2:
                break
        lines[1] = [sample] + lines[1][:-1]
        streams[1].append(sample)

        # source 0, from the values of a that put a * b near the step
        rest = sum(c * t for c, t in zip(rows[0][1:], lines[0][:-1]))
        inverse = pow(b, -1, 1 << 15)
        choices = []
        for distance in range(-ROUNDING_WIDTH, ROUNDING_WIDTH):
            residue = ((1 << 14) + distance) * inverse % (1 << 15)
            for a in (residue, residue - (1 << 15)):
                low = max(-((rest + 512 - (a << 10)) // newest), -2048)
                high = min(((a << 10) + 511 - rest) // newest, 2047)
                if low <= high:
                    choices.append(min(max(target[0], low), high))
        sample = min(choices, key=lambda sample: abs(sample - target[0])) if choices else target[0]
        lines[0] = [sample] + lines[0][:-1]
        streams[0].append(sample)
    return streams


def case_rounding(rng, table_rows):
    configs = (
        slot(OP_SUM, (R1, R1), SECTIONS[2], gain=0x0040, offset=0x00A5),
        slot(OP_PRODUCT, (R1, R1), phases=(141, 77), gain=0x0B3D, offset=-0x0C3B),
    )
    streams = (biquad_at_rounding_step(configs[0], table_rows, 600, rng)
               + product_at_rounding_step(configs[1], table_rows, 600, rng))
    return Case("rounding", configs, [tagged(s) for s in streams])


def case_apply_b(rng, table, taps, workload):
    configs = (
        slot(OP_DIFFERENCE, (R2, R1), SECTIONS[9], deskews=(3, 0), phases=(80, 0), gain=-0x11AD, offset=0x1F6A),
        workload.configs[1],
    )
    steps = 400
    slot0 = [tone(rng, consumption(source, steps), 700, 21.0 + 10 * n, 20)
             for n, source in enumerate((configs[0].src0, configs[0].src1))]
    slot1 = workload_slot1()
    sent = len(workload.streams[2])
    continued = [workload.streams[2] + [s & 0xFFF for s in slot1[0][sent:]],
                 workload.streams[3] + [s & 0xFFF for s in slot1[1][sent:]]]
    outputs1 = run_slot(configs[1], table, *continued, taps)
    streams = [tagged(slot0[0]), tagged(slot0[1])] + [stream[sent:] for stream in continued]
    outputs0 = run_slot(configs[0], table, *streams[:2], taps)
    return Case("apply_b", configs, streams, (outputs0, outputs1[sent:]), apply=1)


# The late source's stream holds the older records that it still owes ahead of the new one.
def case_late_source(table, taps):
    configs = (slot(OP_DIFFERENCE, (R1, R1)), slot(OP_DIFFERENCE, (R1, R1)))
    record = tagged([100] * 40)
    older = [tagged([2000] * 40), tagged([-1500] * 40)]
    one_behind = stale_after_apply((0, 0), (True, False), False)
    two_behind = stale_after_apply(stale_after_apply((0, 0), (False, True), False), (False, True), False)
    streams = [record, older[0] + record, older[0] + older[1] + record, record]
    outputs = (run_slot(configs[0], table, *streams[:2], taps, stale=one_behind),
               run_slot(configs[1], table, *streams[2:], taps, stale=two_behind))
    assert all(output.data == 0 and not output.overflow for block in outputs for output in block)
    return Case("late_source", configs, streams, outputs)


# op 3: source 0 alone, while source 1 is still consumed
def case_alone_a(rng, table_rows):
    configs = (
        slot(OP_SOURCE_0, (R1, R1), SECTIONS[0], deskews=(9, 0), phases=(30, 100), gain=0x1A3D, offset=-0x0A61),
        slot(OP_SOURCE_0, (R2, R1), deskews=(3, 45), phases=(64, 200), gain=-0x1455, offset=0x2A1F),
    )

    def signal(k, n, count):
        if n == 1:
            return overdriven(rng, table_rows[configs[k].src1.phase], count)
        return tone(rng, count, 1100, 27.0 + 14 * k, 20, None)

    streams = sized_streams(configs, (500, 500), signal)
    return Case("alone_a", configs, [tagged(s) for s in streams])


def case_alone_b(rng, table_rows):
    # The offset puts a DC level of `first` at the output's rounding limit, as in the saturation case.
    first = 120
    level, _ = arithmetic(OP_SOURCE_0, 16 * first, 0, 0x1000, 0)
    configs = (
        slot(OP_SOURCE_0, (R4, R1), STRONG_FEEDBACK, deskews=(127, 12), phases=(0, 100), offset=-5000),
        slot(OP_SOURCE_0, (R1, R4), deskews=(40, 127), phases=(100, 160), offset=131070 - level),
    )

    # slot 0: a drive at the resonance, a quarter of its period in source samples at R = 4
    period = 2 * math.pi / math.acos(-STRONG_FEEDBACK["a1"] / (2 * math.sqrt(STRONG_FEEDBACK["a2"] * (1 << 16))))
    drive = quiet(rng, 127, 3) + tone(rng, 120, 1400, period / 4, 5, 0.0) + quiet(rng, 90, 3)

    # slot 1: source 0's interpolator alone, then the output alone, then the arithmetic
    row = table_rows[configs[1].src0.phase]
    source0 = quiet(rng, 40) + [first] * 24 + quiet(rng, 20)
    for _ in range(3):
        source0 += sign_pattern(row, -1, 4) + quiet(rng, 10)
    source0 += [first] * 24 + quiet(rng, 20) + tone(rng, 120, 400, 37.0, 5, 0.0) + quiet(rng, 20)

    steps = (4 * len(drive), len(source0))
    streams = [drive, overdriven(rng, table_rows[configs[0].src1.phase], consumption(configs[0].src1, steps[0])),
               source0, overdriven(rng, table_rows[configs[1].src1.phase], consumption(configs[1].src1, steps[1]))]
    return Case("alone_b", configs, [tagged(s) for s in streams])


def case_alone_c(rng, table_rows):
    settings = dict(deskews=(4, 2), phases=(40, 150), gain=0x0A00, offset=0x1101)
    configs = (
        slot(OP_SOURCE_0, (R1, R1), SECTIONS[4], **settings),
        slot(OP_SUM, (R1, R1), SECTIONS[4], **settings),
    )
    source0 = tone(rng, 600, 600, 31.0, 20)
    source1 = []
    while len(source1) < 600:
        source1 += tone(rng, 60, 700, 23.0, 20) + overdriven(rng, table_rows[150], 40)
    streams = [source0, source1[:600]] * 2
    return Case("alone_c", configs, [tagged(s) for s in streams])


def build_cases(taps):
    table_rows = interpolator_rows(taps)
    table = table_from_coefficients(table_rows)
    workload = case_workload(random.Random(1001))
    cases = [
        workload,
        case_rates_a(random.Random(1002)),
        case_rates_b(random.Random(1003)),
        case_rates_c(random.Random(1004)),
        case_rates_d(random.Random(1005)),
        case_deskew_a(random.Random(1006)),
        case_deskew_b(random.Random(1007)),
        case_saturation(random.Random(1008), table_rows),
        case_single(random.Random(1009)),
        case_apply_b(random.Random(1010), table, taps, workload),
        case_rounding(random.Random(1011), table_rows),
        case_alone_a(random.Random(1012), table_rows),
        case_alone_b(random.Random(1013), table_rows),
        case_alone_c(random.Random(1014), table_rows),
        case_late_source(table, taps),
    ]
    for case in cases:
        if case.outputs is None:
            case.outputs = tuple(run_slot(config, table, *case.streams[2 * k:2 * k + 2], taps)
                                 for k, config in enumerate(case.configs))
    return table, cases


# file writing
def hex_lines(address, words, per_line=8):
    lines = [f"@{address:04x}"]
    for i in range(0, len(words), per_line):
        lines.append(" ".join(f"{word:08x}" for word in words[i:i + per_line]))
    return lines


def command(taps):
    return f"python3 model/gen_cases.py --taps {taps}"


def render(case, table, taps):
    writes = case.configs[0].register_writes(0) + case.configs[1].register_writes(1)
    writes.append((APPLY_ADDRESS, case.apply))
    assert len(writes) <= MAX_WRITES
    for block in list(case.streams) + list(case.outputs):
        assert len(block) <= MAX_SAMPLES, case.name

    header = [MAGIC, len(writes)] + [len(s) for s in case.streams] + [len(o) for o in case.outputs]
    header += [taps, FLAG_TABLE]
    header += [0] * (16 - len(header))

    lines = [f"// Generated by {command(taps)}, do not edit", f"// case {case.name}"]
    lines += hex_lines(0, header)
    lines += hex_lines(ADDRESS_CONFIG, [word for pair in writes for word in pair], 2)
    lines += hex_lines(ADDRESS_TABLE, table, 4)
    for address, stream in zip(ADDRESS_SAMPLES, case.streams):
        if stream:
            lines += hex_lines(address, stream)
    for address, outputs in zip(ADDRESS_OUTPUTS, case.outputs):
        if outputs:
            lines += hex_lines(address, [int(o.overflow) << 16 | (o.data & 0xFFFF) for o in outputs])
    return "\n".join(lines) + "\n"


def summary(cases):
    columns = "samples (s0 src0, src1, s1 src0, src1)"
    print(f"{'case':<12}{'out 0':>7}{'out 1':>7}  {columns:<40}{'ovf 0':>7}{'ovf 1':>7}")
    for case in cases:
        samples = ", ".join(str(len(s)) for s in case.streams)
        overflows = [sum(o.overflow for o in outputs) for outputs in case.outputs]
        print(f"{case.name:<12}{len(case.outputs[0]):>7}{len(case.outputs[1]):>7}  {samples:<40}"
              f"{overflows[0]:>7}{overflows[1]:>7}")

    # every saturation, then those that are the only one of their output
    for title, alone in (("saturations", False), ("alone", True)):
        print()
        print(f"{title:<12}" + "".join(f"{kind:>9}" for kind in SATURATION_KINDS))
        for case in cases:
            counts = Counter(kind for outputs in case.outputs for o in outputs for kind in o.saturations
                             if not alone or len(o.saturations) == 1)
            print(f"{case.name:<12}" + "".join(f"{counts[kind]:>9}" for kind in SATURATION_KINDS))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, default=5, choices=(5, 6, 7))
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--check", action="store_true", help="compare the files in --out with fresh ones")
    options = parser.parse_args()

    table, cases = build_cases(options.taps)
    summary(cases)

    if not options.check:
        options.out.mkdir(parents=True, exist_ok=True)
        for case in cases:
            (options.out / f"{case.name}.hex").write_text(render(case, table, options.taps))
        print(f"\nwrote {len(cases)} files to {options.out}")
        return 0

    failures = []
    expected = {f"{case.name}.hex": render(case, table, options.taps) for case in cases}
    for name, text in expected.items():
        path = options.out / name
        if not path.is_file():
            failures.append(f"{name}: missing")
        elif path.read_text() != text:
            failures.append(f"{name}: differs from a fresh run")
    for path in sorted(options.out.glob("*.hex")):
        if path.name not in expected:
            failures.append(f"{path.name}: not written by this generator")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"all {len(expected)} case files match")
    return 0


if __name__ == "__main__":
    sys.exit(main())

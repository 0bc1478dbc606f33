"""Bit-exact reference model of the waveform math engine, one slot at a time."""

from dataclasses import dataclass
from typing import NamedTuple

PHASES = 256
WORDS_PER_PHASE = 4

RATIOS = (1, 2, 4, 4)

OP_SUM = 0
OP_DIFFERENCE = 1
OP_PRODUCT = 2
OP_SOURCE_0 = 3

START_TAG = 1 << 12

# register map
SLOT_BASE = 0x100
SLOT_STRIDE = 0x40
APPLY_ADDRESS = 0x00C


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


@dataclass(frozen=True)
class SourceConfig:
    rate: int = 0
    deskew: int = 0
    phase: int = 0

    @property
    def ratio(self):
        return RATIOS[self.rate & 3]

    @property
    def increment(self):
        return PHASES // self.ratio

    def encode(self):
        return (self.rate & 0x3) | (self.deskew & 0x7F) << 8 | (self.phase & 0xFF) << 16

    @classmethod
    def decode(cls, word):
        return cls(rate=word & 0x3, deskew=word >> 8 & 0x7F, phase=word >> 16 & 0xFF)


@dataclass(frozen=True)
class SlotConfig:
    enable: int = 0
    op: int = OP_SUM
    filter: int = 0
    src0: SourceConfig = SourceConfig()
    src1: SourceConfig = SourceConfig()
    gain: int = 0x1000
    offset: int = 0
    b0: int = 0x10000
    b1: int = 0
    b2: int = 0
    a1: int = 0
    a2: int = 0

    def register_words(self):
        ctrl = (self.enable & 1) | (self.op & 0x3) << 1 | (self.filter & 1) << 3
        words = [ctrl, self.src0.encode(), self.src1.encode(), self.gain & 0xFFFF]
        words += [value & 0x3FFFF for value in (self.offset, self.b0, self.b1, self.b2, self.a1, self.a2)]
        return words

    def register_writes(self, slot):
        base = SLOT_BASE + SLOT_STRIDE * slot
        return [(base + 4 * index, word) for index, word in enumerate(self.register_words())]

    @classmethod
    def decode(cls, words):
        ctrl, src0, src1, gain, offset, b0, b1, b2, a1, a2 = words
        return cls(
            enable=ctrl & 1,
            op=ctrl >> 1 & 0x3,
            filter=ctrl >> 3 & 1,
            src0=SourceConfig.decode(src0),
            src1=SourceConfig.decode(src1),
            gain=to_signed(gain, 16),
            offset=to_signed(offset, 18),
            b0=to_signed(b0, 18),
            b1=to_signed(b1, 18),
            b2=to_signed(b2, 18),
            a1=to_signed(a1, 18),
            a2=to_signed(a2, 18),
        )


class Output(NamedTuple):
    data: int
    overflow: bool
    saturations: tuple


# coefficient table
def table_word(low, high):
    return (high & 0xFFFF) << 16 | (low & 0xFFFF)


def table_from_coefficients(rows):
    table = []
    for row in rows:
        padded = list(row) + [0] * (2 * WORDS_PER_PHASE - len(row))
        table += [table_word(padded[2 * w], padded[2 * w + 1]) for w in range(WORDS_PER_PHASE)]
    return table


def phase_coefficients(table, taps):
    rows = []
    for phase in range(PHASES):
        row = []
        for w in range(WORDS_PER_PHASE):
            word = table[WORDS_PER_PHASE * phase + w]
            row += [to_signed(word, 16), to_signed(word >> 16, 16)]
        rows.append(row[:taps])
    return rows


# datapath stages
def interpolate(coefficients, line):
    acc = sum(c * t for c, t in zip(coefficients, line))
    value = (acc + (1 << 9)) >> 10
    sample = saturate(value, 16)
    return sample, sample != value


def arithmetic(op, a, b, gain, offset):
    if op == OP_DIFFERENCE:
        mixed = a - b
    elif op == OP_PRODUCT:
        mixed = (a * b + (1 << 14)) >> 15
    elif op == OP_SOURCE_0:
        mixed = a
    else:
        mixed = a + b
    scaled = (mixed * gain + (1 << 9)) >> 10
    total = scaled + offset
    x = saturate(total, 18)
    return x, x != total


class Biquad:
    def __init__(self, b0, b1, b2, a1, a2):
        self.b0, self.b1, self.b2, self.a1, self.a2 = b0, b1, b2, a1, a2
        self.s1 = 0
        self.s2 = 0

    def step(self, x):
        w = self.b0 * x + self.s1
        rounded = (w + (1 << 15)) >> 16
        y = saturate(rounded, 18)

        # the feedback uses the saturated y
        self.s1 = self.b1 * x - self.a1 * y + self.s2
        self.s2 = self.b2 * x - self.a2 * y
        return y, y != rounded


def output_round(y):
    z = (y + 2) >> 2
    data = saturate(z, 16)
    return data, data != z


# input side
STALE_LIMIT = 3


def start_samples(stream, stale=0):
    """Signed samples of a stream of port words, from its start-tagged word on.

    The first `stale` tagged words are first samples of older records that the source still owed
    the slot when it was applied, and they are dropped with the rest of their records."""
    for index, word in enumerate(stream):
        if word & START_TAG:
            if stale == 0:
                return [to_signed(word, 12) for word in stream[index:]]
            stale -= 1
    return []


def stale_after_apply(stale, delivered, started):
    """First samples that each source owes a slot after an apply ends its record.

    delivered[n] tells whether source n had sent the record's first sample, and started whether
    the slot had taken its first step. A source owes one more when the other source alone had sent
    its first sample, up to STALE_LIMIT."""
    owed = []
    for n in range(2):
        behind = not started and delivered[1 - n] and not delivered[n]
        owed.append(min(stale[n] + int(behind), STALE_LIMIT))
    return tuple(owed)


def tagged(values):
    """Port words of a record: 12-bit samples, start tag on the first."""
    return [(value & 0xFFF) | (START_TAG if index == 0 else 0) for index, value in enumerate(values)]


class SourceChannel:
    def __init__(self, config, samples, taps):
        self.increment = config.increment
        self.deskew = config.deskew
        self.phase = config.phase
        self.samples = samples
        self.consumed = 0
        self.line = [0] * taps

    def plan(self, step):
        if step == 0:
            return self.phase, True
        total = self.phase + self.increment
        return total % PHASES, total >= PHASES

    def starved(self, consume):
        return consume and self.consumed >= len(self.samples)

    def advance(self, phase, consume):
        self.phase = phase
        if consume:
            index = self.consumed - self.deskew
            delayed = self.samples[index] if index >= 0 else 0
            self.line = [delayed] + self.line[:-1]
            self.consumed += 1


def consumption(config, steps):
    """Samples that a source consumes in the first `steps` steps of a slot."""
    channel = SourceChannel(config, [0] * steps, 1)
    for step in range(steps):
        channel.advance(*channel.plan(step))
    return channel.consumed


def run_slot(config, table, stream0, stream1, taps=6, stale=(0, 0)):
    """Outputs of one slot until the first step whose sample is missing.

    stale gives the first samples of older records that each source owes the slot at the apply."""
    if not config.enable:
        return []

    coefficients = phase_coefficients(table, taps)
    channels = [
        SourceChannel(config.src0, start_samples(stream0, stale[0]), taps),
        SourceChannel(config.src1, start_samples(stream1, stale[1]), taps),
    ]
    biquad = Biquad(config.b0, config.b1, config.b2, config.a1, config.a2)
    outputs = []
    step = 0
    while True:
        plans = [channel.plan(step) for channel in channels]
        if any(channel.starved(consume) for channel, (_, consume) in zip(channels, plans)):
            return outputs

        saturations = []
        interpolated = []
        for number, (channel, plan) in enumerate(zip(channels, plans)):
            channel.advance(*plan)
            sample, overflow = interpolate(coefficients[channel.phase], channel.line)
            # source 1 is still consumed for op 3, but its saturation is not flagged
            if overflow and not (number == 1 and config.op == OP_SOURCE_0):
                saturations.append(f"interp{number}" + ("+" if sample > 0 else "-"))
            interpolated.append(sample)

        x, overflow = arithmetic(config.op, *interpolated, config.gain, config.offset)
        if overflow:
            saturations.append("arith" + ("+" if x > 0 else "-"))

        y = x
        if config.filter:
            y, overflow = biquad.step(x)
            if overflow:
                saturations.append("biquad" + ("+" if y > 0 else "-"))

        data, overflow = output_round(y)
        if overflow:
            saturations.append("output" + ("+" if data > 0 else "-"))

        outputs.append(Output(data, bool(saturations), tuple(saturations)))
        step += 1

# ============================================================================
# channel.py  Phase-noise channel with injected cycle slips
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy

from nenagh_model import QUARTER_TURN, SYMBOLS, TRACES, pack_word

# Combined transmit and local oscillator linewidth of 400 kHz at 4 GBd gives
# a linewidth-times-symbol-period of 1e-4. A word spans four symbols, so the
# common phase steps by a Gaussian of variance 2*pi*1e-4*4 rad^2 (8.2 LSB rms).
LINEWIDTH_SYMBOL_PERIOD = 1e-4
LSB_PER_RADIAN = 1024 / (2 * math.pi)

QPSK_LEVEL = 90
QAM16_STEP = 36


@dataclass
class Slip:
    trace: int
    step: int
    quarters: int


@dataclass
class Jump:
    step: int
    size: float


@dataclass
class Channel:
    seed: int
    start_phase: float = None
    offset: list = None
    estimate_noise: list = field(default_factory=lambda: [12.0] * TRACES)
    linewidth: float = LINEWIDTH_SYMBOL_PERIOD
    walk: float = None
    modulation: str = "qpsk"
    level: int = QPSK_LEVEL
    symbol_noise: float = 5.0
    unrelated: list = field(default_factory=list)
    unrelated_walk: float = 40.0
    extreme_every: int = 0
    jumps: list = field(default_factory=list)


@dataclass
class Stream:
    in_valid: list
    in_data: list
    truth: list
    transmitted: list


def constellation(modulation, level=QPSK_LEVEL):
    if modulation == "qpsk":
        levels = [-level, level]
    else:
        levels = [-3 * QAM16_STEP, -QAM16_STEP, QAM16_STEP, 3 * QAM16_STEP]
    return numpy.array(levels, dtype=float)


def quantize(values):
    parts = [numpy.clip(numpy.floor(part + 0.5), -128, 127).astype(int)
             for part in (values.real, values.imag)]
    return [[(int(parts[0][k, j]), int(parts[1][k, j])) for j in range(SYMBOLS)]
            for k in range(TRACES)]


def generate(channel, in_valid, slips, junk_bubbles=False):
    """Build the input rows of a case. The laser phase advances once per
    valid word, because a bubble is a gap in the stream and not in time."""
    random = numpy.random.RandomState(channel.seed)
    rows = len(in_valid)

    start = channel.start_phase if channel.start_phase is not None else random.uniform(0, 1024)
    offset = channel.offset
    if offset is None:
        offset = list(random.uniform(0, 1024, TRACES))
    walk_rms = channel.walk
    if walk_rms is None:
        walk_rms = math.sqrt(2 * math.pi * channel.linewidth * SYMBOLS) * LSB_PER_RADIAN
    levels = constellation(channel.modulation, channel.level)

    common = start
    unrelated_phase = {k: random.uniform(0, 1024) for k in channel.unrelated}
    slip_state = [0] * TRACES
    first = True

    in_data = []
    truth = []
    transmitted = []
    for n in range(rows):
        for slip in slips:
            if slip.step == n:
                slip_state[slip.trace] += slip.quarters
        for jump in channel.jumps:
            if jump.step == n:
                common += jump.size

        if not in_valid[n]:
            in_data.append(int.from_bytes(random.bytes(74), "little") if junk_bubbles else 0)
            truth.append(None)
            transmitted.append(None)
            continue

        if not first:
            common += random.normal(0, walk_rms)
            for k in channel.unrelated:
                unrelated_phase[k] += random.normal(0, channel.unrelated_walk)
        first = False

        phase = numpy.array([common + offset[k] + QUARTER_TURN * slip_state[k]
                             for k in range(TRACES)], dtype=float)
        for k in channel.unrelated:
            phase[k] = unrelated_phase[k]
        phase += random.normal(0, 1, TRACES) * numpy.array(channel.estimate_noise, dtype=float)
        phases = [int(value) % 1024 for value in numpy.floor(phase + 0.5)]

        # A slipped estimate over-rotates the symbols by the slip, so they
        # arrive turned back by that many quarter turns
        pick = levels[random.randint(0, len(levels), (TRACES, SYMBOLS, 2))]
        point = pick[..., 0] + 1j * pick[..., 1]
        turn = numpy.array([(-1j) ** (state % 4) for state in slip_state])
        received = point * turn[:, None]
        received += channel.symbol_noise * (random.normal(0, 1, (TRACES, SYMBOLS))
                                            + 1j * random.normal(0, 1, (TRACES, SYMBOLS)))
        symbols = quantize(received)
        sent = quantize(point)

        # Full-scale negative components
        if channel.extreme_every and n % channel.extreme_every == 0:
            for k in range(TRACES):
                symbols[k][0] = (-128, -128)
                symbols[k][1] = (-128, symbols[k][1][1])
                symbols[k][2] = (symbols[k][2][0], -128)

        in_data.append(pack_word(symbols, phases))
        truth.append([state % 4 for state in slip_state])
        transmitted.append(sent)

    return Stream(list(in_valid), in_data, truth, transmitted)

#!/usr/bin/env python3
# ============================================================================
# generate_cases.py  Testbench case files from the reference model
# ============================================================================

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

import numpy

from channel import Channel, Jump, Slip, Stream, generate
from nenagh_model import (BASE, BLOCK, CONFIG_END, CTRL, DEFAULT_REVISION, QUARTER_TURN,
                          REVISIONS, SYMBOLS, TRACES, WEIGHT, Config, latency, pack_word, run)

PREAMBLE = 100
POSTAMBLE = 150
ROW_LIMIT = 3600

# A core-domain write takes up to about ten hclk cycles (20 core_clk cycles)
# on the bus, so every register write lengthens the preamble.
CYCLES_PER_WRITE = 25

# The model weights every word with the normalized weights of the final
# configuration, which the divider has ready up to 74 cycles after the last
# write of CTRL or WEIGHT, so the first word waits that long and a few more.
NORMALIZE_CYCLES = 80


@dataclass
class Case:
    name: str
    in_valid: list
    slips: list
    channel: Channel
    config: Config = field(default_factory=Config)
    junk_bubbles: bool = False
    source: object = None


def framed(body, preamble=PREAMBLE):
    return [False] * preamble + list(body) + [False] * POSTAMBLE


def at(index, preamble=PREAMBLE):
    return preamble + index


def preamble_for(setting, taps):
    writes = setting.register_writes(taps)
    preamble = PREAMBLE + CYCLES_PER_WRITE * len(writes)
    if any(address == CTRL or WEIGHT <= address < WEIGHT + 4 * TRACES for address, _ in writes):
        preamble += NORMALIZE_CYCLES
    return preamble


def triangular_coefficients(taps):
    half = taps // 2
    total = half * (half + 1) // 2
    coef = [round(128 * (i + 1) / total) for i in range(half)]
    coef[-1] += 128 - sum(coef)
    return coef


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def workload(taps):
    slips = [Slip(1, at(400), +1), Slip(4, at(900), -1), Slip(6, at(1300), +1),
             Slip(1, at(1750), -1), Slip(3, at(2100), +1)]
    channel = Channel(seed=1001, estimate_noise=[10, 14, 18, 12, 22, 16, 26, 20],
                      modulation="qam16")
    return Case("workload", framed([True] * 2400), slips, channel)


def bubbles(taps):
    random = numpy.random.RandomState(2002)
    body = [bool(value) for value in random.rand(700) >= 0.3]
    for length, gap in [(60, 12), (9, 25), (130, 7), (3, 40), (75, 18)]:
        body += [True] * length + [False] * gap
    gap_end = len(body) + 300
    body += [False] * 300
    body += [bool(value) for value in random.rand(900) >= 0.3]
    in_valid = framed(body)

    # Bubbles at the last and first position of a block
    for block in (6, 9, 14, 20, 59, 66):
        in_valid[32 * block + 31] = False
        in_valid[32 * block + 32] = False

    # Slip followed by a bubble, slip preceded by a bubble
    slip_then_bubble = 420
    bubble_then_slip = 660
    in_valid[slip_then_bubble] = True
    in_valid[slip_then_bubble + 1] = False
    in_valid[bubble_then_slip - 1] = False
    in_valid[bubble_then_slip] = True

    # Slip on the first word after the idle gap
    after_gap = at(gap_end)
    in_valid[after_gap] = True

    slips = [Slip(2, slip_then_bubble, +1), Slip(5, bubble_then_slip, -1),
             Slip(0, after_gap, +1), Slip(7, 2000, +1), Slip(2, 2250, -1)]
    channel = Channel(seed=2003, estimate_noise=[12, 16, 10, 14, 18, 12, 16, 20])
    return Case("bubbles", in_valid, slips, channel, junk_bubbles=True)


def slips(taps):
    events = [Slip(0, at(200), +1), Slip(3, at(200), +1), Slip(4, at(200), -1),
              Slip(6, at(200), +1), Slip(2, at(500), +1), Slip(2, at(530), +1),
              Slip(5, at(800), +1), Slip(5, at(840), -1), Slip(7, at(1000), -1)]
    channel = Channel(seed=3001, estimate_noise=[14, 12, 16, 18, 10, 14, 20, 12], extreme_every=7)
    return Case("slips", framed([True] * 2700), events, channel)


def noiseless(taps):
    channel = Channel(seed=4001, start_phase=413, estimate_noise=[0] * TRACES, linewidth=0.0,
                      symbol_noise=0.0)
    return Case("noiseless", framed([True] * 500), [Slip(2, 255, +1), Slip(5, 300, -1)], channel)


def start_phase(taps):
    channel = Channel(seed=5001, start_phase=300, offset=[0, 0, 0, 200, 0, 0, 0, 0],
                      estimate_noise=[6] * TRACES)
    return Case("start_phase", framed([True] * 900), [], channel)


def config(taps):
    setting = Config(carrier_en=0xF, track_shift=5, penalty=80,
                     weight=[40, 24, 36, 28, 44, 20, 32, 32],
                     coef=triangular_coefficients(taps))
    preamble = preamble_for(setting, taps)
    events = [Slip(0, at(300, preamble), +1), Slip(5, at(600, preamble), -1),
              Slip(2, at(900, preamble), +1), Slip(0, at(1150, preamble), -1)]
    channel = Channel(seed=6001, estimate_noise=[14, 10, 18, 12, 16, 14, 12, 20],
                      modulation="qam16")
    return Case("config", framed([True] * 1400, preamble), events, channel, setting)


def carriers(taps):
    setting = Config(carrier_en=0x5)
    preamble = preamble_for(setting, taps)
    events = [Slip(0, at(350, preamble), +1), Slip(5, at(700, preamble), -1),
              Slip(4, at(950, preamble), +1)]
    channel = Channel(seed=7001, estimate_noise=[12, 14, 0, 0, 16, 10, 0, 0],
                      unrelated=[2, 3, 6, 7])
    return Case("carriers", framed([True] * 1200, preamble), events, channel, setting)


def restart(taps):
    events = [Slip(6, at(150), +1), Slip(1, at(250), -1)]
    channel = Channel(seed=8001, start_phase=700, estimate_noise=[12] * TRACES)
    return Case("restart", framed([True] * 350), events, channel)


# Large unequal coefficients, a small penalty and a fast tracker drive the
# smoother products and the path metric compares through their range. The
# decisions have no meaning here, so the case is checked for exactness only.
STRESS_WEIGHTS = [64, 16, 48, 8, 40, 24, 32, 24]
STRESS_COEFFICIENTS = [169, 130, 255, 208, 87, 214, 46, 240, 101, 198, 63, 151]


def stress(taps):
    setting = Config(carrier_en=0xF, track_shift=1, penalty=16, weight=STRESS_WEIGHTS,
                     coef=STRESS_COEFFICIENTS[:taps // 2])
    preamble = preamble_for(setting, taps)
    in_valid = framed(block_bursts(9032, 1900, preamble), preamble)
    return Case("stress", in_valid, [], None, setting,
                source=lambda valid: wandering_stream(9031, valid))


# ---------------------------------------------------------------------------
# Clean link: weights and common jumps
# ---------------------------------------------------------------------------

CLEAN_WORDS = 3000
JUMP_WORDS = 400

WEIGHT_SETS = {
    "weights_ff":      [0xFF] * TRACES,
    "weights_80":      [0x80] * TRACES,
    "weights_60":      [0x60] * TRACES,
    "weights_below":   [0x18, 0x10, 0x20, 0x08, 0x1C, 0x14, 0x0C, 0x18],
    "weights_unequal": [0xF0, 0x30, 0xA0, 0x10, 0x70, 0xC8, 0x00, 0x58],
}


def clean_link(seed, jumps=()):
    return Channel(seed=seed, estimate_noise=[1.0] * TRACES, walk=0.5, level=64,
                   symbol_noise=0.0, jumps=list(jumps))


# Every set gets the preamble of eight weight writes, so the five cases
# share their input rows
def weighted_clean_link(name):
    setting = Config(weight=list(WEIGHT_SETS[name]))
    preamble = PREAMBLE + CYCLES_PER_WRITE * TRACES + NORMALIZE_CYCLES
    return Case(name, framed([True] * CLEAN_WORDS, preamble), [], clean_link(9101), setting)


def weights_ff(taps):
    return weighted_clean_link("weights_ff")


def weights_80(taps):
    return weighted_clean_link("weights_80")


def weights_60(taps):
    return weighted_clean_link("weights_60")


def weights_below(taps):
    return weighted_clean_link("weights_below")


def weights_unequal(taps):
    return weighted_clean_link("weights_unequal")


# Every trace moves by the same amount across an idle gap. The bubble rows
# carry junk, because the testbench also presents them with no carrier
# enabled.
def common_jump(name, gap, size, seed):
    body = [True] * JUMP_WORDS + [False] * gap + [True] * JUMP_WORDS
    channel = clean_link(seed, [Jump(at(JUMP_WORDS), size)])
    return Case(name, framed(body), [], channel, junk_bubbles=True)


def jump_up(taps):
    return common_jump("jump_up", 1200, 150, 9201)


def jump_down(taps):
    return common_jump("jump_down", 2000, -170, 9202)


# ---------------------------------------------------------------------------
# One carrier: slips of either trace of the only enabled carrier
# ---------------------------------------------------------------------------

ONE_CARRIER_WORDS = 2000

# Side 0 is the lower trace 2c, the reference of the word, and side 1 the
# upper trace 2c+1, with the word at which each slip is injected
ONE_CARRIER_SLIPS = [(0, 300, +1), (1, 550, -1), (0, 800, -1), (1, 1050, +1), (0, 1300, +1),
                     (1, 1550, -1)]


def one_carrier(carrier, taps):
    setting = Config(carrier_en=1 << carrier)
    preamble = preamble_for(setting, taps)
    events = [Slip(2 * carrier + side, at(word, preamble), quarters)
              for side, word, quarters in ONE_CARRIER_SLIPS]
    return Case(f"one_carrier_{carrier}", framed([True] * ONE_CARRIER_WORDS, preamble), events,
                clean_link(9301 + carrier), setting)


def one_carrier_0(taps):
    return one_carrier(0, taps)


def one_carrier_1(taps):
    return one_carrier(1, taps)


def one_carrier_2(taps):
    return one_carrier(2, taps)


def one_carrier_3(taps):
    return one_carrier(3, taps)


CASES = [workload, bubbles, slips, noiseless, start_phase, config, carriers, restart, stress,
         weights_ff, weights_80, weights_60, weights_below, weights_unequal, jump_up, jump_down,
         one_carrier_0, one_carrier_1, one_carrier_2, one_carrier_3]


# ---------------------------------------------------------------------------
# Stress stream
# ---------------------------------------------------------------------------

VALID_BLOCKS = 0.6
SEGMENT = 96
SLOW_WALK = 24.0
FAST_WALK = 96.0


def block_bursts(seed, length, preamble):
    """Valid words and bubbles in whole traceback blocks. Bubble steps all
    hold, so after a block of bubbles the best end state alone picks the path
    through the end of the block before it."""
    random = numpy.random.RandomState(seed)
    body = [True] * (-preamble % BLOCK)
    while len(body) < length:
        body += [bool(random.rand() < VALID_BLOCKS)] * BLOCK
    return body[:length]


def wandering_stream(seed, in_valid):
    """Each trace changes behaviour at every segment: uniform phases, a slow
    or a fast random walk, or a phase held after a jump of whole quadrants.
    Symbol components are uniform over the full 8-bit range, with -128 and
    +127 placed in every word."""
    random = numpy.random.RandomState(seed)
    phase = random.uniform(0, 1024, TRACES)
    mode = numpy.zeros(TRACES, dtype=int)
    in_data = []
    for n, valid in enumerate(in_valid):
        if n % SEGMENT == 0:
            mode = random.randint(0, 4, TRACES)
            jump = QUARTER_TURN * random.randint(0, 4, TRACES)
            phase += numpy.where(mode == 3, jump, 0)
        if not valid:
            in_data.append(0)
            continue

        for k in range(TRACES):
            if mode[k] == 0:
                phase[k] = random.uniform(0, 1024)
            elif mode[k] == 1:
                phase[k] += random.normal(0, SLOW_WALK)
            elif mode[k] == 2:
                phase[k] += random.normal(0, FAST_WALK)
        phases = [int(math.floor(value + 0.5)) % 1024 for value in phase]

        components = random.randint(-128, 128, (TRACES, SYMBOLS, 2))
        components[n % TRACES, 0] = (-128, 127)
        components[(n + 3) % TRACES, 3] = (127, -128)
        symbols = [[(int(i_value), int(q_value)) for i_value, q_value in trace]
                   for trace in components]
        in_data.append(pack_word(symbols, phases))

    rows = len(in_valid)
    return Stream(list(in_valid), in_data, [None] * rows, [None] * rows)


# ---------------------------------------------------------------------------
# Checks of the stream shape
# ---------------------------------------------------------------------------

def check_frame(case, taps):
    rows = len(case.in_valid)
    first = case.in_valid.index(True)
    last = rows - 1 - case.in_valid[::-1].index(True)
    if first < preamble_for(case.config, taps):
        raise ValueError(f"{case.name}: first valid row {first} leaves too little time "
                         f"for the register writes")
    if rows - 1 - last < latency(taps) + 4 or rows - 1 - last < 140:
        raise ValueError(f"{case.name}: only {rows - 1 - last} bubble rows at the end")
    if rows > ROW_LIMIT:
        raise ValueError(f"{case.name}: {rows} rows exceed {ROW_LIMIT}")


# ---------------------------------------------------------------------------
# Build and score one case
# ---------------------------------------------------------------------------

@dataclass
class Outcome:
    case: Case
    stream: object
    result: object
    accuracy: object
    word_accuracy: object
    compared: int


def build(builder, taps, revision=BASE):
    case = builder(taps)
    check_frame(case, taps)
    if case.source is not None:
        stream = case.source(case.in_valid)
    else:
        stream = generate(case.channel, case.in_valid, case.slips, case.junk_bubbles)
    result = run(stream.in_valid, stream.in_data, case.config, taps, revision)

    unrelated = case.channel.unrelated if case.channel is not None else []
    scored = [k for k in range(TRACES) if case.config.trace_enabled(k) and k not in unrelated]
    correct = compared = whole = words = 0
    for n, truth in enumerate(stream.truth):
        if truth is None or not result.accepted[n]:
            continue
        hits = [result.quadrant[n][k] == truth[k] for k in scored]
        correct += sum(hits)
        compared += len(hits)
        whole += all(hits)
        words += 1
    if compared == 0:
        return Outcome(case, stream, result, None, None, 0)
    return Outcome(case, stream, result, correct / compared, whole / words, compared)


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(outcome, taps, folder):
    case, stream, result = outcome.case, outcome.stream, outcome.result
    base = os.path.join(folder, case.name)
    rows = len(stream.in_valid)

    writes = case.config.register_writes(taps) + [(CONFIG_END, 0)]
    write_lines(base + ".len.hex", [f"{rows:08X}"])
    write_lines(base + ".cfg.hex", [f"{address:03X}{data:08X}" for address, data in writes])
    write_lines(base + ".in.hex", [f"{int(valid) << 592 | data:0149X}"
                                   for valid, data in zip(stream.in_valid, stream.in_data)])
    write_lines(base + ".out.hex", [f"{int(valid) << 520 | data:0131X}"
                                    for valid, data in zip(result.out_valid, result.out_data)])
    write_lines(base + ".cnt.hex", [f"{value:08X}" for value in result.counters])


def flagged_steps(result):
    steps = []
    for n, flags in enumerate(result.flag):
        for k in range(TRACES):
            if flags[k]:
                steps.append(f"{k}@{n}")
    return steps


FLAGS_LISTED = 40


def report_lines(outcomes, taps, revision_name):
    lines = [f"Reference model cases, revision {revision_name}, SMOOTHER_TAPS {taps}, "
             f"latency {latency(taps)}",
             "",
             f"{'case':<16} {'rows':>5} {'words':>6} {'trace-words':>11} "
             f"{'accuracy':>9} {'all eight':>9} {'slips':>5} {'flags':>5}"]
    for outcome in outcomes:
        result = outcome.result
        words = sum(result.accepted)
        flags = sum(result.counters[:TRACES])
        if outcome.accuracy is None:
            scores = f"{'-':>9} {'-':>9}"
        else:
            scores = f"{outcome.accuracy:>9.5f} {outcome.word_accuracy:>9.5f}"
        lines.append(f"{outcome.case.name:<16} {len(result.out_valid):>5} {words:>6} "
                     f"{outcome.compared:>11} {scores} {len(outcome.case.slips):>5} {flags:>5}")
    lines.append("")
    for outcome in outcomes:
        injected = [f"{slip.trace}@{slip.step}{slip.quarters:+d}" for slip in outcome.case.slips]
        lines.append(f"{outcome.case.name}: injected {' '.join(injected) or '-'}")
        steps = flagged_steps(outcome.result)
        if len(steps) > FLAGS_LISTED:
            steps = [f"{len(steps)} steps"]
        lines.append(f"{' ' * len(outcome.case.name)}  flagged  {' '.join(steps) or '-'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--revision", choices=sorted(REVISIONS), default=DEFAULT_REVISION)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--report", default="build/model")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    os.makedirs(arguments.cases, exist_ok=True)
    os.makedirs(arguments.report, exist_ok=True)
    outcomes = []
    for builder in CASES:
        if arguments.only and builder.__name__ not in arguments.only:
            continue
        outcome = build(builder, arguments.taps, REVISIONS[arguments.revision])
        write_case(outcome, arguments.taps, arguments.cases)
        outcomes.append(outcome)

    # Revision named in the header only when it is not the default
    command = f"model/generate_cases.py --taps {arguments.taps}"
    if arguments.revision != DEFAULT_REVISION:
        command += f" --revision {arguments.revision}"

    lines = report_lines(outcomes, arguments.taps, arguments.revision)
    write_lines(os.path.join(arguments.report, "report.txt"), lines)
    write_lines(os.path.join(arguments.cases, "cases.txt"),
                [f"# cases.txt  Generated by {command}"]
                + [f"{outcome.case.name} {len(outcome.result.out_valid)}" for outcome in outcomes])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

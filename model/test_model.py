#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-test of the reference model
# ============================================================================

import functools
import math
import os
import sys
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_cases
from nenagh_model import (BLOCK, CONFIG_END, DEFAULT_REVISION, REVISIONS, TRACES, Config,
                          Counters, PhaseModel, id_value, latency, rotate, run, unpack_phases,
                          unpack_symbols, wrap)

TAPS = int(os.environ.get("SMOOTHER_TAPS", "16"))
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE_FOLDERS = {
    DEFAULT_REVISION: os.environ.get("MODEL_CASES") or os.path.join(ROOT, "tests", "cases"),
    "1.3":            os.environ.get("MODEL_CASES_1_3") or os.path.join(ROOT, "tests", "cases_1_3"),
}


@functools.lru_cache(maxsize=None)
def outcome(name, taps, revision=DEFAULT_REVISION):
    builder = next(builder for builder in generate_cases.CASES if builder.__name__ == name)
    return generate_cases.build(builder, taps, REVISIONS[revision])


# ---------------------------------------------------------------------------
# Exact outcomes
# ---------------------------------------------------------------------------

def test_noiseless_first_rotated_word():
    for taps in sorted({8, 16, 24, TAPS}):
        case = outcome("noiseless", taps)
        result = case.result
        expected = {slip.trace: (slip.step, slip.quarters % 4) for slip in case.case.slips}
        for k in range(TRACES):
            decided = [(n, result.quadrant[n][k]) for n in range(len(result.accepted))
                       if result.accepted[n]]
            if k not in expected:
                assert all(q == 0 for _, q in decided), f"N={taps} trace {k} left quadrant 0"
                continue
            step, quadrant = expected[k]
            first = next(n for n, q in decided if q != 0)
            assert first == step, f"N={taps} trace {k}: first rotated word {first}, slip at {step}"
            assert all(q == quadrant for n, q in decided if n >= step), \
                f"N={taps} trace {k} did not hold quadrant {quadrant}"
            assert result.counters[k] == 1, f"N={taps} trace {k}: {result.counters[k]} slips"

        # Every symbol comes back to the transmitted point
        delay = latency(taps)
        for n, sent in enumerate(case.stream.transmitted):
            if sent is not None:
                rotated = unpack_symbols(result.out_data[n + delay])
                assert rotated == sent, f"N={taps} step {n} not rotated back"


def test_start_phase_stays_in_quadrant_zero():
    result = outcome("start_phase", TAPS).result
    for n, accepted in enumerate(result.accepted):
        if accepted:
            assert result.quadrant[n] == [0] * TRACES, f"step {n} left quadrant 0"
    assert result.counters[:2 * TRACES] == [0] * (2 * TRACES)
    assert result.counters[-1] == sum(result.accepted)


def test_rotation_saturates():
    assert rotate((-128, -128), 1) == (127, -128)
    assert rotate((-128, -128), 2) == (127, 127)
    assert rotate((-128, -128), 3) == (-128, 127)
    assert rotate((-128, 5), 0) == (-128, 5)

    # The slips case must carry -128 into every rotation
    case = outcome("slips", TAPS)
    result = case.result
    delay = latency(TAPS)
    seen = set()
    for n, accepted in enumerate(result.accepted):
        if not accepted:
            continue
        symbols = unpack_symbols(case.stream.in_data[n])
        rotated = unpack_symbols(result.out_data[n + delay])
        for k in range(TRACES):
            if symbols[k][0] == (-128, -128):
                seen.add(result.quadrant[n][k])
                assert rotated[k][0] == rotate((-128, -128), result.quadrant[n][k])
    assert seen == {0, 1, 2, 3}, f"rotations with -128 components: {sorted(seen)}"


def test_counters_equal_flags():
    for revision in CASE_FOLDERS:
        first_only = REVISIONS[revision].first_slip_capture
        for name in ("slips", "bubbles", "carriers", "workload"):
            result = outcome(name, TAPS, revision).result
            count = [0] * TRACES
            capture = [0] * TRACES
            words = 0
            for cycle, valid in enumerate(result.out_valid):
                if not valid:
                    continue
                words += 1
                n = cycle - latency(TAPS)
                for k in range(TRACES):
                    if result.out_data[cycle] >> (512 + k) & 1:
                        count[k] += 1
                        if first_only and capture[k]:
                            continue
                        capture[k] = (1 << 31 | result.quadrant[n][k] << 24
                                      | result.margin[n][k] << 16 | result.y[n][k] & 0x3FF)
            assert result.counters[:TRACES] == count, f"{revision} {name}: slip counts"
            assert result.counters[TRACES:2 * TRACES] == capture, f"{revision} {name}: captures"
            assert result.counters[-1] == words, f"{revision} {name}: word count"


# The workload slips trace 1 twice, so its capture tells the revisions apart
def test_revisions_share_data_path():
    base = outcome("workload", TAPS, DEFAULT_REVISION).result
    later = outcome("workload", TAPS, "1.3").result
    assert later.out_data == base.out_data and later.out_valid == base.out_valid
    assert later.counters[:TRACES] == base.counters[:TRACES]
    assert later.counters[-1] == base.counters[-1]
    assert base.counters[1] >= 2, f"trace 1 slips {base.counters[1]} times"
    assert later.counters[TRACES + 1] != base.counters[TRACES + 1]


def test_id_value():
    assert id_value(16) == 0x4E430110
    assert id_value(TAPS, REVISIONS["1.3"]) == 0x4E430200 | TAPS
    for revision in ("1.0", "1.1", "1.2"):
        assert id_value(TAPS, REVISIONS[revision]) == 0x4E430100 | TAPS


# ---------------------------------------------------------------------------
# Slip capture against CLEAR, cycle by cycle
# ---------------------------------------------------------------------------

def capture_value(quadrant, margin, y):
    return 1 << 31 | quadrant << 24 | margin << 16 | y & 0x3FF


def clock_counters(counters, slipping, quadrant, clear=0, valid=True):
    flag = [k in slipping for k in range(TRACES)]
    margin = [10 + k for k in range(TRACES)]
    y = [64 * quadrant - 3 * k for k in range(TRACES)]
    counters.cycle(valid, flag, [quadrant] * TRACES, margin, y, clear)
    return {k: capture_value(quadrant, margin[k], y[k]) for k in slipping}


def test_capture_rule():
    for revision in CASE_FOLDERS:
        first_only = REVISIONS[revision].first_slip_capture
        counters = Counters(REVISIONS[revision])
        expected = [0] * TRACES

        # First slips of traces 1, 2 and 6
        loaded = clock_counters(counters, {1, 2, 6}, 1)
        for k, value in loaded.items():
            expected[k] = value
        assert counters.slip_capture == expected, f"{revision}: first slip"

        # Second slip of traces 1 and 6, a bubble with a flag counts nothing
        loaded = clock_counters(counters, {1, 6}, 2)
        clock_counters(counters, {1, 2}, 3, valid=False)
        if not first_only:
            for k, value in loaded.items():
                expected[k] = value
        assert counters.slip_capture == expected, f"{revision}: second slip"
        assert counters.slip_count == [0, 2, 1, 0, 0, 0, 2, 0]

        # CLEAR of traces 1 and 2 in the cycle of a slip of trace 1
        loaded = clock_counters(counters, {1}, 3, clear=0x006)
        expected[1] = loaded[1]
        expected[2] = 0
        assert counters.slip_capture == expected, f"{revision}: clear with a slip"
        assert counters.slip_count == [0, 1, 0, 0, 0, 0, 2, 0]

        # CLEAR alone, then the next slip
        clock_counters(counters, set(), 0, clear=0x042)
        expected[1] = expected[6] = 0
        assert counters.slip_capture == expected, f"{revision}: clear alone"
        loaded = clock_counters(counters, {2, 6}, 0)
        expected[2], expected[6] = loaded[2], loaded[6]
        loaded = clock_counters(counters, {2, 6}, 1)
        if not first_only:
            expected[2], expected[6] = loaded[2], loaded[6]
        assert counters.slip_capture == expected, f"{revision}: slips after a clear"
        assert counters.slip_count == [0, 0, 2, 0, 0, 0, 2, 0]

        # CLEAR bit 8 with a word restarts the word counter at 1
        clock_counters(counters, set(), 0, clear=0x100)
        assert counters.word_count == 1


def test_latency():
    for name in ("bubbles", "restart"):
        result = outcome(name, TAPS).result
        delay = latency(TAPS)
        for cycle, valid in enumerate(result.out_valid):
            expected = cycle >= delay and result.accepted[cycle - delay]
            assert valid == expected, f"{name}: out_valid wrong in cycle {cycle}"


def test_stress_reaches_range():
    case = outcome("stress", TAPS)
    result = case.result
    accepted = [n for n, valid in enumerate(result.accepted) if valid]
    for k in range(TRACES):
        y = [result.y[n][k] for n in accepted]
        assert {result.quadrant[n][k] for n in accepted} == {0, 1, 2, 3}, f"trace {k} quadrants"
        assert min(y) <= -508 and max(y) >= 508, f"trace {k}: y from {min(y)} to {max(y)}"
        assert result.counters[k] >= 100, f"trace {k}: {result.counters[k]} slips"

    # Blocks of bubbles after valid words leave the best end state to pick the path
    valid_blocks = {n // BLOCK for n in accepted}
    ends = [block for block in valid_blocks if block + 1 not in valid_blocks]
    assert len(ends) >= 8, f"{len(ends)} blocks of bubbles after valid words"

    components = set()
    for n in accepted:
        for trace in unpack_symbols(case.stream.in_data[n]):
            for symbol in trace:
                components.update(symbol)
    assert {-128, 127} <= components


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_case_files_reproduce():
    for revision, folder in CASE_FOLDERS.items():
        with open(os.path.join(folder, "cases.txt")) as handle:
            header, *entries = handle.read().splitlines()
        assert f"--taps {TAPS}" in header, f"{folder} made for another tap count: {header}"
        named = header.split("--revision ")[1] if "--revision " in header else DEFAULT_REVISION
        assert named == revision, f"{folder} made for revision {named}"
        assert len(entries) == len(generate_cases.CASES)
        for entry in entries:
            name, rows = entry.split()
            base = os.path.join(folder, name)
            assert read_hex(base + ".len.hex") == [int(rows)]
            writes = [(line >> 32, line & 0xFFFFFFFF) for line in read_hex(base + ".cfg.hex")]
            assert writes[-1][0] == CONFIG_END
            rows_in = read_hex(base + ".in.hex")
            in_valid = [bool(row >> 592) for row in rows_in]
            in_data = [row & ((1 << 592) - 1) for row in rows_in]
            result = run(in_valid, in_data, Config.from_writes(writes[:-1], TAPS), TAPS,
                         REVISIONS[revision])
            expected = [int(valid) << 520 | data
                        for valid, data in zip(result.out_valid, result.out_data)]
            assert read_hex(base + ".out.hex") == expected, f"{revision} {name}: output rows differ"
            assert read_hex(base + ".cnt.hex") == result.counters, f"{revision} {name}: counters"


# ---------------------------------------------------------------------------
# Phase model loop against a step-indexed recursion
# ---------------------------------------------------------------------------

def phase_recursion(words, config):
    """The offsets seen by word m are the ones left by word m-4 and the slip
    states the ones left by word m-3. Everything else is taken from word m
    alone."""
    enabled = [config.trace_enabled(k) for k in range(TRACES)]
    r = enabled.index(True)
    total = sum(config.weight[k] for k in range(TRACES) if enabled[k])
    weight = [min(255, 256 * config.weight[k] // total) if enabled[k] and total else 0
              for k in range(TRACES)]
    offset_after = []
    slip_after = []
    residual = []
    frame = 0
    for m, phases in enumerate(words):
        if m == 0:
            offset_after.append([((phases[k] - phases[r]) & 0x3FF) << 6 for k in range(TRACES)])
            slip_after.append([0] * TRACES)
            residual.append([0] * TRACES)
            frame = phases[r] // 4
            continue
        offset = offset_after[max(m - 4, 0)]
        slip = slip_after[max(m - 3, 0)]
        position = [(phases[k] << 6) - offset[k] for k in range(TRACES)]
        y = [(position[k] - position[r]) & 0xFFFF for k in range(TRACES)]

        # Quarter turn held by most enabled traces. On a tie, the one that
        # keeps the quarter frame of the previous word, else the lowest.
        quarters = [(math.floor(y[k] / 2 ** 14 + 0.5) - slip[k] + slip[r]) % 4
                    for k in range(TRACES) if enabled[k]]
        reference_high = (position[r] % 2 ** 16) // 2 ** 8
        turn = math.floor(((reference_high - frame) % 256) / 64 + 0.5) % 4
        keep = (slip[r] - turn) % 4
        if quarters.count(keep) == max(quarters.count(quarter) for quarter in range(4)):
            agreed = keep
        else:
            agreed = min(quarters, key=lambda quarter: (-quarters.count(quarter), quarter))
        frame = (reference_high + 64 * (agreed - slip[r])) % 256

        total_product = sum(weight[k] * wrap(y[k], 14) for k in range(TRACES))
        mean = ((agreed - slip[r]) * 2 ** 14 + total_product // 256) % 2 ** 16
        error = [wrap(y[k] - mean, 14) for k in range(TRACES)]
        shift = config.track_shift
        increment = [(e + (1 << (shift - 1))) >> shift if shift else 0 for e in error]
        offset_after.append([(offset_after[-1][k] + increment[k]) & 0xFFFF
                             for k in range(TRACES)])
        residual.append([wrap(y[k] - mean, 16) >> 6 for k in range(TRACES)])
        slip_after.append([math.floor(value / 256 + 0.5) % 4 for value in residual[-1]])
    return residual


def phase_model_residuals(config, words):
    model = PhaseModel(config)
    residual = []
    for phases in list(words) + [None, None]:
        out = model.clock(phases)
        if out is not None:
            residual.append(out)
    return residual


def test_phase_model_loop_delay():
    case = outcome("config", TAPS)
    words = [unpack_phases(case.stream.in_data[n]) for n, valid in enumerate(case.stream.in_valid)
             if valid]
    configs = (Config(), case.case.config, Config(carrier_en=0x6, track_shift=1),
               Config(weight=[0xFF] * TRACES, track_shift=2),
               Config(carrier_en=0x9, weight=[0xF0, 0x30, 0xA0, 0x10, 0x70, 0xC8, 0x00, 0x58]))
    for config in configs:
        assert phase_model_residuals(config, words) == phase_recursion(words, config)


# ---------------------------------------------------------------------------
# Weight normalization
# ---------------------------------------------------------------------------

def test_weights_normalized():
    for value in (0x01, 0x20, 0x60, 0x80, 0xFF):
        assert Config(weight=[value] * TRACES).normalized_weights() == [32] * TRACES
    assert Config(weight=[0] * TRACES).normalized_weights() == [0] * TRACES
    assert Config(weight=[0, 0, 9, 0, 0, 0, 0, 0]).normalized_weights() == [0, 0, 255] + [0] * 5
    assert Config(carrier_en=0x2, weight=[0xFF] * TRACES).normalized_weights() == \
        [0, 0, 128, 128, 0, 0, 0, 0]

    # Every size of weight sums to just under 256 over the enabled traces
    random = numpy.random.RandomState(11)
    for _ in range(2000):
        limit = int(random.choice([2, 16, 64, 256]))
        config = Config(carrier_en=int(random.randint(1, 16)),
                        weight=[int(value) for value in random.randint(0, limit, TRACES)])
        normalized = config.normalized_weights()
        enabled = [k for k in range(TRACES) if config.trace_enabled(k)]
        if sum(config.weight[k] for k in enabled) == 0:
            assert normalized == [0] * TRACES
            continue
        assert all(normalized[k] == 0 for k in range(TRACES) if k not in enabled)
        assert 256 - len(enabled) < sum(normalized) <= 256, (config, normalized)


def test_mean_within_traces():
    random = numpy.random.RandomState(12)
    settings = [[0xFF] * TRACES, [0x80] * TRACES, [0x60] * TRACES,
                [0x18, 0x10, 0x20, 0x08, 0x1C, 0x14, 0x0C, 0x18],
                [0xF0, 0x30, 0xA0, 0x10, 0x70, 0xC8, 0x00, 0x58]]
    for weight in settings:
        config = Config(weight=weight, track_shift=0)
        for _ in range(200):
            base = [int(value) for value in random.randint(0, 1024, TRACES)]
            spread = [int(value) for value in random.randint(-60, 61, TRACES)]
            model = PhaseModel(config)
            means = []
            for phases in [base, [(base[k] + spread[k]) % 1024 for k in range(TRACES)], None, None]:
                model.clock(phases)
                if model.mean is not None:
                    means.append(wrap(model.mean, 16) / 64)

            # Positions are taken against trace 0
            relative = [value - spread[0] for value in spread]
            assert means[0] == 0
            assert min(relative) - 1 <= means[1] <= max(relative) + 1, (weight, means, relative)


# ---------------------------------------------------------------------------
# Quarter-turn agreement
# ---------------------------------------------------------------------------

def steady_residuals(config, phases, words=8):
    return phase_model_residuals(config, [phases] * words)[-1]


def test_agreement_with_slipped_traces():
    config = Config(track_shift=0)
    base = [(100 + 37 * k + 5 * (k % 3)) % 1024 for k in range(TRACES)]
    clean = steady_residuals(config, base)

    # One, two or three traces turned by whole quarters, the reference among them
    for slipped in ([0], [3], [7], [0, 5], [2, 6], [0, 1, 4], [3, 5, 7]):
        for quarters in (1, 2, 3):
            model = PhaseModel(config)
            for _ in range(6):
                model.clock(base)
            turned = [(base[k] + 256 * quarters * (k in slipped)) % 1024 for k in range(TRACES)]
            residual = None
            for phases in [turned] * 3 + [None, None]:
                out = model.clock(phases)
                residual = out if out is not None else residual
            expected = [wrap(clean[k] + 256 * quarters * (k in slipped), 10)
                        for k in range(TRACES)]
            assert residual == expected, (slipped, quarters, residual, expected)

    # Four against four: the four that moved slipped, whichever holds trace 0
    for moved in (range(4, 8), range(0, 4), (0, 3, 4, 6)):
        for quarters in (1, 3):
            turned = [(base[k] + 256 * quarters * (k in moved)) % 1024 for k in range(TRACES)]
            model = PhaseModel(config)
            residual = [model.clock(phases)
                        for phases in [base] * 6 + [turned] * 3 + [None, None]][-1]
            assert residual == [wrap(clean[k] + 256 * quarters * (k in moved), 10)
                                for k in range(TRACES)], (moved, quarters)

    # One carrier alone: a slip of either of its traces stays on that trace
    config_one = Config(carrier_en=0x4, track_shift=0)
    clean_one = steady_residuals(config_one, base)
    for slipped in (4, 5):
        for quarters in (1, 2, 3):
            turned = [(base[k] + 256 * quarters * (k == slipped)) % 1024 for k in range(TRACES)]
            model = PhaseModel(config_one)
            residual = [model.clock(phases)
                        for phases in [base] * 6 + [turned] * 3 + [None, None]][-1]
            for k in (4, 5):
                assert residual[k] == wrap(clean_one[k] + 256 * quarters * (k == slipped), 10), \
                    (slipped, quarters, residual)


# Each slip turns the later words of its trace by whole quarter turns, on top
# of a small static spread
SPREAD = [0, 3, -2, 5, -4, 1, 2, -1]


def slipped_stream(base, events, words):
    state = [0] * TRACES
    stream = [base]
    turns = [list(state)]
    for m in range(1, words):
        for trace, word, quarters in events:
            if word == m:
                state[trace] += quarters
        stream.append([(base[k] + SPREAD[k] + 256 * state[k]) % 1024 for k in range(TRACES)])
        turns.append(list(state))
    return stream, turns


def check_slips_followed(config, events, words=80):
    base = [(300 + 91 * k) % 1024 for k in range(TRACES)]
    clean = phase_model_residuals(config, slipped_stream(base, [], words)[0])
    stream, turns = slipped_stream(base, events, words)
    residual = phase_model_residuals(config, stream)
    for m in range(1, words):
        expected = [wrap(clean[m][k] + 256 * turns[m][k], 10) for k in range(TRACES)]
        assert residual[m] == expected, (events, m, residual[m], expected)


def test_slips_one_at_a_time():
    config = Config(track_shift=0)

    # Five of eight traces slip in turn and stay slipped, all the same way
    # and then in different ways
    check_slips_followed(config, [(1, 12, +1), (2, 16, +1), (3, 23, +1), (5, 27, +1),
                                  (6, 40, +1)])
    check_slips_followed(config, [(7, 10, -1), (4, 14, +2), (1, 18, +1), (2, 30, -1),
                                  (6, 33, +1), (5, 45, -1), (3, 60, +1)])

    # Slips three words apart, the closest that leave one new slip at a time,
    # and later slips of traces already slipped
    check_slips_followed(config, [(1, 10, +1), (2, 13, +1), (3, 16, +1), (4, 19, +1),
                                  (5, 22, +1), (6, 25, +1), (7, 28, +1), (1, 40, +1),
                                  (2, 43, -1), (3, 46, +1)])


def test_reference_slip():
    config = Config(track_shift=0)
    check_slips_followed(config, [(0, 12, +1)])
    check_slips_followed(config, [(0, 12, -1), (5, 20, -1), (0, 30, +2), (3, 41, +1),
                                  (6, 50, +1), (0, 60, -1)])

    # With carrier 0 off the reference is trace 2, and traces 0 and 1 have no vote
    config = Config(carrier_en=0xE, track_shift=0)
    check_slips_followed(config, [(2, 12, +1), (4, 20, +1), (2, 30, +1), (5, 40, +1),
                                  (6, 50, -1)])


def test_injected_slips_decoded():
    for name in ("workload", "bubbles", "slips", "config", "carriers", "restart"):
        case = outcome(name, TAPS)
        assert case.accuracy >= 0.999, f"{name}: accuracy {case.accuracy:.5f}"
        assert sum(case.result.counters[:TRACES]) >= len(case.case.slips)


def test_one_carrier_slips_on_their_trace():
    for carrier in range(4):
        case = outcome(f"one_carrier_{carrier}", TAPS)
        assert case.accuracy >= 0.999, f"carrier {carrier}: accuracy {case.accuracy:.5f}"
        flags = [(n, k) for n, flagged in enumerate(case.result.flag)
                 for k in range(TRACES) if flagged[k]]
        for slip in case.case.slips:
            assert any(k == slip.trace and slip.step <= n <= slip.step + 2 for n, k in flags), \
                (carrier, slip)
        assert len(flags) == len(case.case.slips), (carrier, flags)


# ---------------------------------------------------------------------------
# Common jumps and clean links
# ---------------------------------------------------------------------------

def test_common_jump_followed():
    config = Config(track_shift=0)
    base = [(300 + 91 * k) % 1024 for k in range(TRACES)]
    spread = [0, 3, -2, 5, -4, 1, 2, -1]
    for size in (129, 150, -170, 255, 256, 300, 512, -400, 700):
        model = PhaseModel(config)
        means = []
        residuals = []
        before = [(base[k] + spread[k]) % 1024 for k in range(TRACES)]
        after = [(value + size) % 1024 for value in before]
        for phases in [base] + [before] * 6 + [None] * 50 + [after] * 6 + [None, None]:
            out = model.clock(phases)
            if out is not None:
                means.append(model.mean)
                residuals.append(out)
        assert len(set(means[1:])) == 1, (size, means)
        assert residuals[7:] == [residuals[1]] * 6, size
        assert residuals[1] != [0] * TRACES


def test_clean_link_cases():
    for name in generate_cases.WEIGHT_SETS:
        case = outcome(name, TAPS)
        result = case.result
        assert sum(result.accepted) == generate_cases.CLEAN_WORDS
        assert result.counters[:TRACES] == [0] * TRACES, f"{name}: slips {result.counters[:TRACES]}"
        assert all(row == [0] * TRACES for row in result.quadrant), f"{name} left quadrant 0"
    reference = outcome("weights_ff", TAPS).result.out_data
    for name in ("weights_80", "weights_60"):
        assert outcome(name, TAPS).result.out_data == reference, f"{name} differs from weights_ff"

    for name in ("jump_up", "jump_down"):
        case = outcome(name, TAPS)
        result = case.result
        assert result.counters[:TRACES] == [0] * TRACES, f"{name}: slips {result.counters[:TRACES]}"
        assert all(row == [0] * TRACES for row in result.quadrant), f"{name} left quadrant 0"
        delay = latency(TAPS)
        for n, sent in enumerate(case.stream.transmitted):
            if sent is not None:
                assert unpack_symbols(result.out_data[n + delay]) == sent, f"{name} step {n}"


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    global TAPS
    if "--taps" in sys.argv:
        TAPS = int(sys.argv[sys.argv.index("--taps") + 1])
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS  {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL  {test.__name__}")
            traceback.print_exc(limit=1)
    print(f"{len(tests) - failed} passed, {failed} failed, SMOOTHER_TAPS {TAPS}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

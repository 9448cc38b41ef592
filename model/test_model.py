#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-test of the reference model
# ============================================================================

import functools
import os
import sys
import traceback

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
    """The common phase seen by word m is the one left by word m-3, and the
    offsets seen are the ones left by word m-4."""
    r = next(k for k in range(TRACES) if config.trace_enabled(k))
    seed = words[0][r] << 6
    common_after = []
    offset_after = []
    residual = []
    for m, phases in enumerate(words):
        if m == 0:
            common_after.append(seed)
            offset_after.append([((phases[k] - phases[r]) & 0x3FF) << 6 for k in range(TRACES)])
            residual.append([0] * TRACES)
            continue
        common = common_after[max(m - 3, 0)]
        offset = offset_after[max(m - 4, 0)]
        x = [((phases[k] << 6) - offset[k] - common) & 0xFFFF for k in range(TRACES)]
        deviation = [wrap(value, 14) for value in x]
        mean = sum((config.weight[k] if config.trace_enabled(k) else 0) * deviation[k]
                   for k in range(TRACES)) >> 8
        error = [wrap(deviation[k] - mean, 14) for k in range(TRACES)]
        shift = config.track_shift
        increment = [(e + (1 << (shift - 1))) >> shift if shift else 0 for e in error]
        common_after.append((common + mean) & 0xFFFF)
        offset_after.append([(offset_after[-1][k] + increment[k]) & 0xFFFF
                             for k in range(TRACES)])
        residual.append([wrap(x[k] - mean, 16) >> 6 for k in range(TRACES)])
    return residual


def test_phase_model_loop_delay():
    case = outcome("config", TAPS)
    words = [unpack_phases(case.stream.in_data[n]) for n, valid in enumerate(case.stream.in_valid)
             if valid]
    for config in (Config(), case.case.config, Config(carrier_en=0x6, track_shift=1)):
        model = PhaseModel(config)
        residual = []
        for phases in words + [None, None]:
            out = model.clock(phases)
            if out is not None:
                residual.append(out)
        assert residual == phase_recursion(words, config)

    # A common step of 40 LSB is seen by three words, then the reference has it
    model = PhaseModel(Config())
    means = []
    for phases in [[100] * TRACES] * 6 + [[140] * TRACES] * 6 + [None, None]:
        model.clock(phases)
        if model.mean is not None:
            means.append(model.mean)
    assert means == [0] * 6 + [40 * 64] * 3 + [0] * 3, means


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

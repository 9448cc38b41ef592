# ============================================================================
# nenagh_model.py  Cycle-based reference model of Nenagh-CSC
# ============================================================================

from dataclasses import dataclass, field

TRACES = 8
SYMBOLS = 4
STATES = 4
QUARTER_TURN = 256
BLOCK = 32
HOLD, PLUS, MINUS = 0, 1, 2


# ---------------------------------------------------------------------------
# Fixed-point arithmetic
# ---------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat_neg(value):
    return 127 if value == -128 else -value


def latency(taps):
    return 110 + taps // 2


# ---------------------------------------------------------------------------
# Configuration and register map
# ---------------------------------------------------------------------------

CTRL = 0x010
PENALTY = 0x014
WEIGHT = 0x020
COEF = 0x040
CONFIG_END = 0xFFF


@dataclass
class Config:
    carrier_en: int = 0xF
    track_shift: int = 8
    penalty: int = 0x30
    weight: list = field(default_factory=lambda: [0x20] * TRACES)
    coef: list = None

    def coefficients(self, taps):
        if self.coef is None:
            return [256 // taps] * (taps // 2)
        if len(self.coef) != taps // 2:
            raise ValueError(f"{len(self.coef)} coefficients given for {taps} taps")
        return list(self.coef)

    def trace_enabled(self, trace):
        return (self.carrier_en >> (trace // 2)) & 1 == 1

    def reference_trace(self):
        return next((k for k in range(TRACES) if self.trace_enabled(k)), 0)

    def normalized_weights(self):
        enabled = [self.weight[k] if self.trace_enabled(k) else 0 for k in range(TRACES)]
        total = sum(enabled)
        if total == 0:
            return [0] * TRACES
        return [min(255, 256 * value // total) for value in enabled]

    @classmethod
    def from_writes(cls, writes, taps):
        config = cls()
        config.coef = config.coefficients(taps)
        for address, data in writes:
            if address == CTRL:
                config.carrier_en = data & 0xF
                config.track_shift = data >> 8 & 0xF
            elif address == PENALTY:
                config.penalty = data & 0xFF
            elif WEIGHT <= address < WEIGHT + 4 * TRACES:
                config.weight[(address - WEIGHT) // 4] = data & 0xFF
            elif COEF <= address < COEF + 2 * taps:
                config.coef[(address - COEF) // 4] = data & 0xFF
        return config

    def register_writes(self, taps):
        reset = Config()
        writes = []
        if (self.carrier_en, self.track_shift) != (reset.carrier_en, reset.track_shift):
            writes.append((CTRL, self.carrier_en | self.track_shift << 8))
        if self.penalty != reset.penalty:
            writes.append((PENALTY, self.penalty))
        for k in range(TRACES):
            if self.weight[k] != reset.weight[k]:
                writes.append((WEIGHT + 4 * k, self.weight[k]))
        defaults = reset.coefficients(taps)
        for i, value in enumerate(self.coefficients(taps)):
            if value != defaults[i]:
                writes.append((COEF + 4 * i, value))
        return writes


# ---------------------------------------------------------------------------
# Word packing
# ---------------------------------------------------------------------------

def unpack_phases(word):
    return [(word >> (512 + 10 * k)) & 0x3FF for k in range(TRACES)]


def unpack_symbols(word):
    symbols = []
    for k in range(TRACES):
        trace = []
        for j in range(SYMBOLS):
            base = 64 * k + 16 * j
            trace.append((wrap(word >> (base + 8), 8), wrap(word >> base, 8)))
        symbols.append(trace)
    return symbols


def pack_word(symbols, phases):
    word = 0
    for k in range(TRACES):
        for j, (i_value, q_value) in enumerate(symbols[k]):
            base = 64 * k + 16 * j
            word |= (i_value & 0xFF) << (base + 8) | (q_value & 0xFF) << base
        word |= (phases[k] & 0x3FF) << (512 + 10 * k)
    return word


# ---------------------------------------------------------------------------
# Phase model
# ---------------------------------------------------------------------------

class PhaseModel:
    """Reference removal, quarter-turn agreement, weighted mean and residual
    (P1 to P4), with the normalized weights of a static configuration."""

    def __init__(self, config):
        self.config = config
        self.normalized = config.normalized_weights()
        self.offset = [0] * TRACES
        self.slip_state = [0] * TRACES
        self.seeded = False
        self.frame = 0
        self.p1 = None
        self.p2 = None
        self.p3 = None
        self.mean = None

    def clock(self, phases):
        """Advance one cycle with the phases of the word entering P1 (None
        on a bubble) and return the residuals of the word leaving P3."""
        config = self.config
        enabled = [config.trace_enabled(k) for k in range(TRACES)]

        # P4 offset and slip state update
        offset_next = list(self.offset)
        slip_next = list(self.slip_state)
        if self.p3 is not None:
            error, residual = self.p3
            shift = config.track_shift
            for k in range(TRACES):
                if shift:
                    increment = (error[k] + (1 << (shift - 1))) >> shift
                    offset_next[k] = (self.offset[k] + increment) & 0xFFFF
                slip_next[k] = ((residual[k] + 128) >> 8) % 4

        # P3 mean and residual
        p3_next = None
        residual = None
        self.mean = None
        if self.p2 is not None:
            y, product, agreed, reference_state = self.p2
            mean = (((agreed - reference_state) << 14) + (sum(product) >> 8)) & 0xFFFF
            error = [wrap(y[k] - mean, 14) for k in range(TRACES)]
            residual = [wrap(y[k] - mean, 16) >> 6 for k in range(TRACES)]
            p3_next = (error, residual)
            self.mean = mean

        # P2 quarter-turn agreement and weighting
        p2_next = None
        frame_next = self.frame
        if self.p1 is not None:
            y, r, reference_phase = self.p1

            # The mean takes the reference's slip state read here for the
            # vote, not the one left a cycle later
            reference_state = self.slip_state[r]
            votes = [0] * 4
            for k in range(TRACES):
                if enabled[k]:
                    quarter = (((y[k] + (1 << 13)) >> 14) - self.slip_state[k]
                               + reference_state) % 4
                    votes[quarter] += 1

            # On a tie, the value that keeps the quarter frame nearest the
            # previous accepted word's, else the lowest of the most votes
            delta = ((reference_phase >> 8) - self.frame) & 0xFF
            turn = ((delta + 32) >> 6) % 4
            preferred = (reference_state - turn) % 4
            most = max(votes)
            if votes[preferred] == most:
                agreed = preferred
            else:
                agreed = min(q for q in range(4) if votes[q] == most)
            frame_next = ((reference_phase >> 8) + ((agreed - reference_state) << 6)) & 0xFF

            product = [(self.normalized[k] if enabled[k] else 0) * wrap(y[k], 14)
                       for k in range(TRACES)]
            p2_next = (y, product, agreed, reference_state)

        # P1 reference and offset removal, or seed on the first word
        p1_next = None
        seeded_next = self.seeded
        if phases is not None:
            r = config.reference_trace()
            reference = ((phases[r] << 6) - self.offset[r]) & 0xFFFF
            if self.seeded:
                y = [((phases[k] << 6) - self.offset[k] - reference) & 0xFFFF
                     for k in range(TRACES)]
                p1_next = (y, r, reference)
            else:
                p1_next = ([0] * TRACES, r, reference)
                offset_next = [((phases[k] - phases[r]) & 0x3FF) << 6 for k in range(TRACES)]
                seeded_next = True

        self.offset = offset_next
        self.slip_state = slip_next
        self.seeded = seeded_next
        self.frame = frame_next
        self.p3 = p3_next
        self.p2 = p2_next
        self.p1 = p1_next
        return residual


# ---------------------------------------------------------------------------
# Smoother
# ---------------------------------------------------------------------------

class Smoother:
    """Delay line and symmetric FIR of one trace."""

    def __init__(self, taps, coef):
        self.taps = taps
        self.coef = coef
        self.line = [0] * taps
        self.last = 0

    def clock(self, residual):
        """Shift in the residual of a valid word, or a copy of the last one
        on a bubble, and return y of the step now at tap N/2-1."""
        if residual is not None:
            self.last = residual
        self.line = [self.last] + self.line[:-1]

        taps = self.taps
        reference = self.line[taps // 2 - 1]
        u = [wrap(value - reference, 10) for value in self.line]
        accumulator = sum(self.coef[i] * (u[i] + u[taps - 1 - i]) for i in range(taps // 2))
        return wrap(reference + ((accumulator + 128) >> 8), 10)


# ---------------------------------------------------------------------------
# Branch metrics
# ---------------------------------------------------------------------------

def branch_metrics(y):
    metric = [abs(wrap(y - QUARTER_TURN * q, 10)) >> 2 for q in range(STATES)]
    ordered = sorted(metric)
    margin = min(ordered[1] - ordered[0], 63)
    return metric, margin


# ---------------------------------------------------------------------------
# Trellis and traceback
# ---------------------------------------------------------------------------

def not_greater(a, b):
    return wrap(a - b, 12) <= 0


class Trellis:
    """Four-state add-compare-select and survivors of one trace."""

    def __init__(self, penalty):
        self.penalty = penalty
        self.path_metric = [0] * STATES
        self.survivor = []
        self.best_end = []

    def step(self, valid, metric):
        """Run one trellis step. The step number is the number of calls so far."""
        if valid:
            selection = []
            updated = []
            for s in range(STATES):
                a = self.path_metric[s]
                b = (self.path_metric[(s - 1) % STATES] + self.penalty) & 0xFFF
                c = (self.path_metric[(s + 1) % STATES] + self.penalty) & 0xFFF
                if not_greater(a, b) and not_greater(a, c):
                    sel, best = HOLD, a
                elif not_greater(b, c):
                    sel, best = PLUS, b
                else:
                    sel, best = MINUS, c
                selection.append(sel)
                updated.append((best + metric[s]) & 0xFFF)
            self.path_metric = updated
        else:
            selection = [HOLD] * STATES
        self.survivor.append(selection)

        if len(self.survivor) % BLOCK == 0:
            best = 0
            for s in range(1, STATES):
                if wrap(self.path_metric[s] - self.path_metric[best], 12) < 0:
                    best = s
            self.best_end.append(best)

    def traceback(self, block):
        """Quadrants of the steps of one block, traced from the best end
        state of the next block."""
        state = self.best_end[block + 1]
        quadrant = [0] * BLOCK
        for n in range(BLOCK * (block + 2) - 1, BLOCK * block - 1, -1):
            if n < BLOCK * (block + 1):
                quadrant[n - BLOCK * block] = state
            sel = self.survivor[n][state]
            if sel == PLUS:
                state = (state - 1) % STATES
            elif sel == MINUS:
                state = (state + 1) % STATES
        return quadrant


# ---------------------------------------------------------------------------
# Rewrite
# ---------------------------------------------------------------------------

def rotate(symbol, quadrant):
    i_value, q_value = symbol
    if quadrant == 0:
        return i_value, q_value
    if quadrant == 1:
        return sat_neg(q_value), i_value
    if quadrant == 2:
        return sat_neg(i_value), sat_neg(q_value)
    return q_value, sat_neg(i_value)


class Rewrite:
    """Quadrant rotation and slip flags."""

    def __init__(self):
        self.last_quadrant = [0] * TRACES

    def word(self, valid, symbols, quadrant):
        if not valid:
            return 0, [False] * TRACES
        rotated = [[rotate(symbol, quadrant[k]) for symbol in symbols[k]] for k in range(TRACES)]
        flag = [quadrant[k] != self.last_quadrant[k] for k in range(TRACES)]
        self.last_quadrant = list(quadrant)
        data = pack_word(rotated, [0] * TRACES)
        for k in range(TRACES):
            data |= int(flag[k]) << (512 + k)
        return data, flag


# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Revision:
    version: int
    first_slip_capture: bool


BASE = Revision(version=0x01, first_slip_capture=False)
REVISIONS = {"1.0": BASE, "1.1": BASE, "1.2": BASE,
             "1.3": Revision(version=0x02, first_slip_capture=True)}
DEFAULT_REVISION = "1.2"


def id_value(taps, revision=BASE):
    return 0x4E43 << 16 | revision.version << 8 | taps


# ---------------------------------------------------------------------------
# Counters
# ---------------------------------------------------------------------------

class Counters:
    """Slip counters, slip captures and word counter."""

    def __init__(self, revision=BASE):
        self.first_slip_capture = revision.first_slip_capture
        self.slip_count = [0] * TRACES
        self.slip_capture = [0] * TRACES
        self.word_count = 0

    def cycle(self, valid, flag, quadrant, margin, y, clear=0):
        """One core_clk cycle with an output word or none, and the CLEAR
        bits written in that cycle (bit 8 for the word counter)."""
        for k in range(TRACES):
            slipped = valid and flag[k]
            cleared = clear >> k & 1 == 1
            captured = self.slip_capture[k] >> 31 == 1

            # A clear meeting a slip counts and captures that slip
            if cleared:
                self.slip_count[k] = int(slipped)
            elif slipped:
                self.slip_count[k] = min(self.slip_count[k] + 1, 0xFFFF)
            if slipped and (cleared or not captured or not self.first_slip_capture):
                self.slip_capture[k] = (1 << 31 | quadrant[k] << 24 | margin[k] << 16
                                        | (y[k] & 0x3FF))
            elif cleared:
                self.slip_capture[k] = 0

        if clear >> 8 & 1:
            self.word_count = int(valid)
        elif valid:
            self.word_count = (self.word_count + 1) & 0xFFFFFFFF

    def registers(self):
        return self.slip_count + self.slip_capture + [self.word_count]


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

@dataclass
class Result:
    out_valid: list
    out_data: list
    counters: list
    accepted: list
    quadrant: list
    margin: list
    y: list
    flag: list


def run(in_valid, in_data, config, taps, revision=BASE):
    """Run the block from cycle 0 and return every output row, the final
    counter values and the per-step decisions."""
    if taps % 2 or not 8 <= taps <= 24:
        raise ValueError(f"SMOOTHER_TAPS {taps} is not an even count from 8 to 24")
    rows = len(in_valid)
    delay = latency(taps)

    # Bubbles past the last row let the last blocks be traced back
    steps = (rows // BLOCK + 3) * BLOCK
    accepted = [bool(in_valid[n]) and config.carrier_en != 0 if n < rows else False
                for n in range(steps)]

    # Phase model, residual of step n returned in cycle n+2
    phase_model = PhaseModel(config)
    residual = [None] * steps
    for cycle in range(steps + 2):
        phases = unpack_phases(in_data[cycle]) if cycle < steps and accepted[cycle] else None
        out = phase_model.clock(phases)
        if cycle >= 2:
            residual[cycle - 2] = out

    # Smoother, step n at tap N/2-1 once step n+N/2-1 has shifted in
    coef = config.coefficients(taps)
    smoothers = [Smoother(taps, coef) for _ in range(TRACES)]
    y = [[0] * TRACES for _ in range(steps)]
    for n in range(steps + taps // 2 - 1):
        entry = residual[n] if n < steps else None
        for k in range(TRACES):
            value = smoothers[k].clock(None if entry is None else entry[k])
            step = n - (taps // 2 - 1)
            if 0 <= step < steps:
                y[step][k] = value

    # Branch metrics and trellis
    trellis = [Trellis(config.penalty) for _ in range(TRACES)]
    margin = [[0] * TRACES for _ in range(steps)]
    for n in range(steps):
        for k in range(TRACES):
            metric, margin[n][k] = branch_metrics(y[n][k])
            trellis[k].step(accepted[n], metric)

    # Traceback
    quadrant = [[0] * TRACES for _ in range(steps)]
    for block in range(steps // BLOCK - 1):
        for k in range(TRACES):
            for position, q in enumerate(trellis[k].traceback(block)):
                quadrant[BLOCK * block + position][k] = q

    # Rewrite, counters and output register
    rewrite = Rewrite()
    counters = Counters(revision)
    out_valid = [False] * rows
    out_data = [0] * rows
    flag = [[False] * TRACES for _ in range(steps)]
    for cycle in range(delay, rows):
        n = cycle - delay
        data, flag[n] = rewrite.word(accepted[n], unpack_symbols(in_data[n]), quadrant[n])
        if accepted[n]:
            counters.cycle(True, flag[n], quadrant[n], margin[n], y[n])
            out_valid[cycle] = True
            out_data[cycle] = data

    return Result(out_valid, out_data, counters.registers(), accepted[:rows],
                  quadrant[:rows], margin[:rows], y[:rows], flag[:rows])

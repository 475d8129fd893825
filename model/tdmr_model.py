"""Bit-exact reference model of the TDMR soft detector."""

import bisect
from dataclasses import dataclass, field

NUM_STATES = 8
PAIRS_PER_WINDOW = 64
TABLE_ENTRIES = 72
MAX_STATE_SPREAD = 765

# Pipeline depths used for the line-time schedule. BMU_DEPTH is the ceiling
# that the specification allows, so predicted output lines are the latest ones.
BMU_DEPTH = 8
LLR_DEPTH = 6
LATENCY_BOUND = 275
LATENCY_CEILING = 280

# Register map
CONTROL = 0x000
STATUS = 0x004
SECTOR_WINDOWS = 0x008
NBR_OFFSET = 0x00C
NBR_THRESHOLD = 0x010
TARGET = 0x014
PREDICTOR = 0x018
TABLE_BASE = 0x100

# Sticky STATUS flags
EARLY_START = 1 << 8
STRAY_PAIR = 1 << 9
NBR_MISSING = 1 << 10
NBR_ERROR = 1 << 11
STICKY_FLAGS = EARLY_START | STRAY_PAIR | NBR_MISSING | NBR_ERROR

# Neighbor alignment
MIN_LEAD = 2
MAX_LEAD = 253
LEAD_RANGE = (-1024, 1023)
MARKER_QUEUE_DEPTH = 4

OP_WRITE = 0
OP_CORE_RESET = 1


class CaseError(Exception):
    """Stimulus that the specification leaves open or that the testbench cannot run."""


# Notation

def sat(value, low, high):
    return max(low, min(high, value))


def rnd(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def level(bit):
    return 2 * bit - 1


# Configuration

@dataclass
class Config:
    sector_windows: int = 32
    nbr_offset: int = 0
    nbr_threshold: int = 0
    target: tuple = (8, 16, 8)
    predictor: int = 0
    table: list = field(default_factory=lambda: [(16, 0, 0)] * TABLE_ENTRIES)

    def copy(self):
        return Config(self.sector_windows, self.nbr_offset, self.nbr_threshold,
                      self.target, self.predictor, list(self.table))


def write_config(config, address, data):
    if address == SECTOR_WINDOWS:
        windows = data & 0x3FF
        if not 1 <= windows <= 512:
            raise CaseError(f"SECTOR_WINDOWS {windows} is refused")
        config.sector_windows = windows
    elif address == NBR_OFFSET:
        config.nbr_offset = data & 0xFF
    elif address == NBR_THRESHOLD:
        config.nbr_threshold = data & 0x3F
    elif address == TARGET:
        config.target = (signed(data, 7), signed(data >> 8, 7), signed(data >> 16, 7))
    elif address == PREDICTOR:
        config.predictor = signed(data, 6)
    elif TABLE_BASE <= address < TABLE_BASE + 4 * TABLE_ENTRIES and address % 4 == 0:
        row = (address - TABLE_BASE) // 4
        config.table[row] = (data & 0xFF, (data >> 8) & 0xFF, signed(data >> 16, 7))
    else:
        raise CaseError(f"no configuration register at 0x{address:03x}")


def table_word(weight, bias, mean):
    return weight | (bias << 8) | ((mean & 0x7F) << 16)


def target_word(g0, g1, g2):
    return (g0 & 0x7F) | ((g1 & 0x7F) << 8) | ((g2 & 0x7F) << 16)


# Branch metrics: noise prediction

def target_terms(target, predictor):
    g0, g1, g2 = target

    def response(c3, c2, c1):
        return g0 * level(c3) + g1 * level(c2) + g2 * level(c1)

    terms = []
    for index in range(16):
        c3, c2, c1, c0 = (index >> 3) & 1, (index >> 2) & 1, (index >> 1) & 1, index & 1
        r = sat(rnd(predictor * response(c2, c1, c0), 4), -512, 511)
        terms.append(2 * response(c3, c2, c1) - r)
    return terms


def live_terms(x0, x1, xp, predictor):
    q0 = sat(rnd(predictor * xp, 4), -128, 127)
    q1 = sat(rnd(predictor * x0, 4), -128, 127)
    return 2 * x0 - q0, 2 * x1 - q1


# Branch metrics: table row

def neighbor_context(value, threshold):
    if abs(value) < threshold:
        return 0
    if value >= 0:
        return 1
    return 2


def beat_contexts(beat, threshold):
    """Contexts (upper, lower) of the earlier bit, then of the later bit."""
    values = [signed(beat >> (6 * k), 6) for k in range(4)]
    return tuple(neighbor_context(value, threshold) for value in values)


def table_row(ctx_upper, ctx_lower, c3, c2, c1):
    return 8 * (3 * ctx_upper + ctx_lower) + 4 * c3 + 2 * c2 + c1


# Branch metrics: metric and word layout

def bit_metrics(u, ctx_upper, ctx_lower, terms, table):
    metrics = []
    for index in range(16):
        c3, c2, c1 = (index >> 3) & 1, (index >> 2) & 1, (index >> 1) & 1
        weight, bias, mean = table[table_row(ctx_upper, ctx_lower, c3, c2, c1)]
        v = u - terms[index] - mean
        d = sat(v, -64, 63)
        metrics.append(sat(rnd(weight * d * d, 10) + bias, 0, 255))
    return metrics


def branch_metrics(x0, x1, xp, contexts, config, terms):
    u0, u1 = live_terms(x0, x1, xp, config.predictor)
    earlier = bit_metrics(u0, contexts[0], contexts[1], terms, config.table)
    later = bit_metrics(u1, contexts[2], contexts[3], terms, config.table)
    return earlier + later


def metric_word(metrics):
    word = 0
    for index, metric in enumerate(metrics):
        word |= metric << (8 * index)
    return word


# Trellis and recursions
#
# We keep state metrics as exact integers instead of 11-bit modulo values.
# The hardware's modulo differences are exact while two state metrics differ
# by at most 765 and a candidate difference stays within 1275 (765 plus a
# gamma of at most 510), so both give the same minima. check_spread asserts
# the first bound after every step, and the second follows from it.

def gamma(metrics, state, bit, next_bit):
    return metrics[8 * bit + state] + metrics[16 + 8 * next_bit + 4 * bit + (state >> 1)]


def next_state(state, bit, next_bit):
    return 4 * next_bit + 2 * bit + (state >> 2)


def check_spread(state_metrics):
    spread = max(state_metrics) - min(state_metrics)
    assert spread <= MAX_STATE_SPREAD, f"state metric spread {spread}"


def forward_step(alpha, metrics):
    new = [None] * NUM_STATES
    for state in range(NUM_STATES):
        for bit in (0, 1):
            for next_bit in (0, 1):
                target = next_state(state, bit, next_bit)
                candidate = alpha[state] + gamma(metrics, state, bit, next_bit)
                if new[target] is None or candidate < new[target]:
                    new[target] = candidate
    check_spread(new)
    return new


def backward_step(beta_next, metrics):
    new = []
    for state in range(NUM_STATES):
        best = None
        for bit in (0, 1):
            for next_bit in (0, 1):
                candidate = beta_next[next_state(state, bit, next_bit)] + gamma(metrics, state, bit, next_bit)
                if best is None or candidate < best:
                    best = candidate
        new.append(best)
    check_spread(new)
    return new


def equal_metrics():
    return [0] * NUM_STATES


# Stored forward metrics

def stored_differences(alpha):
    return [sat(alpha[state] - alpha[0], -128, 127) for state in range(NUM_STATES)]


# LLRs

def path_sum_llrs(differences, metrics, beta_next):
    normalized = [beta_next[state] - beta_next[0] for state in range(NUM_STATES)]
    best = {(position, value): None for position in (0, 1) for value in (0, 1)}
    for state in range(NUM_STATES):
        for bit in (0, 1):
            for next_bit in (0, 1):
                path = (differences[state] + gamma(metrics, state, bit, next_bit)
                        + normalized[next_state(state, bit, next_bit)])
                for key in ((0, bit), (1, next_bit)):
                    if best[key] is None or path < best[key]:
                        best[key] = path
    return best[(0, 1)] - best[(0, 0)], best[(1, 1)] - best[(1, 0)]


def scale_llr(difference):
    return sat(rnd(difference, 3), -31, 31)


def llr_word(llr0, llr1):
    return (llr0 & 0x3F) | ((llr1 & 0x3F) << 6)


# Stream records

@dataclass
class Line:
    op: int = 0
    smp_valid: int = 0
    smp_start: int = 0
    smp_data: int = 0
    nbr_valid: int = 0
    nbr_start: int = 0
    nbr_data: int = 0


@dataclass
class Op:
    kind: int
    address: int
    data: int


@dataclass
class Pair:
    line: int
    x0: int
    x1: int
    lead: object
    missing: bool
    contexts: tuple
    metrics: list = None
    differences: list = None


@dataclass
class Sector:
    number: int
    open_line: int
    config: Config
    marker: object
    first_window: int
    epoch: int
    pairs: list = field(default_factory=list)
    end: str = "open"
    end_line: int = None
    lost: bool = False

    @property
    def length(self):
        return PAIRS_PER_WINDOW * self.config.sector_windows

    @property
    def complete_windows(self):
        return len(self.pairs) // PAIRS_PER_WINDOW


@dataclass
class Window:
    number: int
    sector: Sector
    index: int
    complete: bool
    last: bool = False
    emitted: bool = False
    last_write: int = None
    read_start: int = None


@dataclass
class LlrPair:
    sector: int
    window: int
    window_number: int
    pair: int
    llr0: int
    llr1: int
    difference0: int
    difference1: int
    arrival: int
    reference: int
    pairs: int
    out_line: int

    @property
    def data(self):
        return llr_word(self.llr0, self.llr1)


@dataclass
class Result:
    outputs: list
    status: int
    sectors: list
    windows: list


# Detector state over the stream

class Detector:
    def __init__(self):
        self.sectors = []
        self.windows = []
        self.resets = []
        self.epoch = 0
        self.clear()

    def clear(self):
        self.config = Config()
        self.run = False
        self.status = 0
        self.beats = []
        self.queue = []
        self.sector = None
        self.window_counter = 0

    # Configuration and interface

    def apb_write(self, address, data, line):
        if address == CONTROL:
            run = bool(data & 1)
            if self.run and not run:
                self.end_sector("run", line)
                self.queue = []
            self.run = run
        elif address == STATUS:
            self.status &= ~(data & STICKY_FLAGS)
        else:
            if self.sector is not None:
                raise CaseError(f"line {line}: configuration write while a sector is open")
            write_config(self.config, address, data)

    def core_reset(self, line):
        self.end_sector("reset", line)
        self.resets.append(line)
        self.epoch += 1
        self.clear()

    # Sectors and windows

    def open_sector(self, line):
        marker = None
        if self.queue:
            marker = self.queue.pop(0)
        else:
            self.status |= NBR_ERROR
        sector = Sector(len(self.sectors), line, self.config.copy(), marker,
                        self.window_counter, self.epoch)
        self.sectors.append(sector)
        self.sector = sector

    def end_sector(self, reason, line):
        sector = self.sector
        if sector is None:
            return
        sector.end = reason
        sector.end_line = line
        complete = sector.complete_windows
        for index in range(complete + (1 if len(sector.pairs) % PAIRS_PER_WINDOW else 0)):
            self.windows.append(Window(sector.first_window + index, sector, index, index < complete))
        self.window_counter += complete
        self.sector = None

    def frame_pair(self, line, start):
        if not self.run:
            return None
        if start:
            if self.sector is not None:
                self.status |= EARLY_START
                self.end_sector("early", line)
            self.open_sector(line)
        elif self.sector is None:
            self.status |= STRAY_PAIR
            return None
        return self.sector

    # Neighbor alignment

    def lead(self, sector, pair_index):
        beats_since_marker = len(self.beats) - sector.marker
        return beats_since_marker - (sector.config.nbr_offset + pair_index)

    def check_lead(self, sector, pair_index):
        if sector.marker is None or sector.lost:
            return
        lead = self.lead(sector, pair_index)
        if not LEAD_RANGE[0] <= lead <= LEAD_RANGE[1]:
            sector.lost = True

    def neighbor_beat(self, sector, pair_index):
        if sector.marker is None:
            return None, None
        lead = self.lead(sector, pair_index)
        if sector.lost or not MIN_LEAD <= lead <= MAX_LEAD:
            return lead, None
        return lead, self.beats[sector.marker + sector.config.nbr_offset + pair_index]

    def take_beat(self, start, data):
        if not self.run:
            return
        self.beats.append(data)
        if start:
            if len(self.queue) < MARKER_QUEUE_DEPTH:
                self.queue.append(len(self.beats) - 1)
            else:
                self.status |= NBR_ERROR

    # One stream line

    def step(self, number, line):
        # A marker in the cycle of a sector's first pair is queued before the
        # sector takes one. Its beat still counts only from the next cycle.
        sector = None
        queued_now = False
        if line.smp_valid:
            opens = line.smp_start and self.run
            if opens and line.nbr_valid and line.nbr_start:
                self.queue.append(len(self.beats))
                queued_now = True
            sector = self.frame_pair(number, line.smp_start)
            if queued_now and len(self.queue) > MARKER_QUEUE_DEPTH:
                self.queue.pop()
                self.status |= NBR_ERROR

        if sector is not None:
            index = len(sector.pairs)
            self.check_lead(sector, index)
            lead, beat = self.neighbor_beat(sector, index)
            missing = beat is None
            if missing:
                self.status |= NBR_MISSING
                contexts = (0, 0, 0, 0)
            else:
                contexts = beat_contexts(beat, sector.config.nbr_threshold)
            x0 = signed(line.smp_data, 7)
            x1 = signed(line.smp_data >> 7, 7)
            sector.pairs.append(Pair(number, x0, x1, lead, missing, contexts))
            if len(sector.pairs) == sector.length:
                self.end_sector("complete", number)
        elif self.sector is not None:
            self.check_lead(self.sector, len(self.sector.pairs))

        # The lead counts beats of earlier cycles only, so this line's beat comes last.
        if line.nbr_valid:
            self.take_beat(line.nbr_start and not queued_now, line.nbr_data)


# Branch metrics and recursions of one sector

def sector_metrics(sector):
    terms = target_terms(sector.config.target, sector.config.predictor)
    xp = 0
    for pair in sector.pairs:
        pair.metrics = branch_metrics(pair.x0, pair.x1, xp, pair.contexts, sector.config, terms)
        xp = pair.x1


def forward_recursion(sector):
    alpha = equal_metrics()
    for pair in sector.pairs:
        pair.differences = stored_differences(alpha)
        alpha = forward_step(alpha, pair.metrics)


def warm_up(window_pairs):
    beta = equal_metrics()
    for pair in reversed(window_pairs):
        beta = backward_step(beta, pair.metrics)
    return beta


def backward_recursion(window_pairs, beta):
    """LLR differences of a window's pairs, pair 63 first."""
    results = []
    for index in range(PAIRS_PER_WINDOW - 1, -1, -1):
        pair = window_pairs[index]
        results.append((index, path_sum_llrs(pair.differences, pair.metrics, beta)))
        beta = backward_step(beta, pair.metrics)
    return results


def window_pairs(sector, index):
    return sector.pairs[PAIRS_PER_WINDOW * index:PAIRS_PER_WINDOW * (index + 1)]


# Window schedule, in stream lines with no op pauses

def write_cycle(pair_line):
    return pair_line + 1 + BMU_DEPTH


def schedule(windows):
    """Backward read starts, with the specification's memory margins checked."""
    previous_end = None
    epoch = None
    by_number = {}
    for window in windows:
        sector = window.sector
        if sector.epoch != epoch:
            epoch = sector.epoch
            previous_end = None
            by_number = {}

        # window n + 4 writes only after the last read of window n
        first_write = write_cycle(window_pairs(sector, window.index)[0].line)
        stale = by_number.get(window.number - 4)
        if stale is not None and stale.read_start is not None:
            assert first_write > stale.read_start + 63, f"window {window.number} overwrites an unread window"
        by_number[window.number] = window
        if not window.complete:
            continue

        window.last_write = write_cycle(window_pairs(sector, window.index)[-1].line)
        window.last = window.index == sector.complete_windows - 1
        if window.last and sector.end in ("reset", "open"):
            continue

        # backward job start
        if not window.last:
            following = write_cycle(window_pairs(sector, window.index + 1)[-1].line)
            start = following + 65
        else:
            start = window.last_write + 3
            if previous_end is not None:
                start = max(start, previous_end + 1)
            if sector.end == "early":
                start = max(start, sector.end_line + 1)
            elif sector.end == "run":
                # The core sees RUN low before the op line goes on the pins.
                start = max(start, sector.end_line)
        if previous_end is not None:
            assert start > previous_end, f"backward jobs overlap at window {window.number}"
        window.read_start = start
        window.emitted = True
        previous_end = start + 63


def out_line(window, pair_index):
    return window.read_start + (PAIRS_PER_WINDOW - 1 - pair_index) + 3 + LLR_DEPTH


def check_resets(windows, resets):
    for window in windows:
        if not window.emitted:
            continue
        epoch = window.sector.epoch
        if epoch < len(resets):
            finish = out_line(window, 0)
            if finish >= resets[epoch]:
                raise CaseError(f"window {window.number} may still be leaving at the reset in line {resets[epoch]}")


# Latency

def latency_reference(window):
    sector = window.sector
    if window.last:
        return sector.end_line
    return window_pairs(sector, window.index + 1)[-1].line


def accepted_between(pair_lines, after, until):
    return bisect.bisect_right(pair_lines, until) - bisect.bisect_right(pair_lines, after)


# Whole stream

def run_stream(config_writes, lines, ops):
    detector = Detector()
    for address, data in config_writes:
        detector.apb_write(address, data, -1)
    detector.apb_write(CONTROL, 1, -1)

    pending = list(ops)
    for number, line in enumerate(lines):
        if line.op:
            if not pending:
                raise CaseError(f"line {number}: op line without an op")
            op = pending.pop(0)
            if op.kind == OP_WRITE:
                detector.apb_write(op.address, op.data, number)
            elif op.kind == OP_CORE_RESET:
                detector.core_reset(number)
            else:
                raise CaseError(f"unknown op kind {op.kind}")
        detector.step(number, line)
    if pending:
        raise CaseError(f"{len(pending)} ops without an op line")
    if detector.sector is not None:
        detector.end_sector("open", len(lines))

    for sector in detector.sectors:
        sector_metrics(sector)
        forward_recursion(sector)

    windows = sorted(detector.windows, key=lambda window: (window.sector.number, window.index))
    schedule(windows)
    check_resets(windows, detector.resets)

    outputs = []
    for window in windows:
        if not window.emitted:
            continue
        sector = window.sector
        pairs = window_pairs(sector, window.index)
        if window.last:
            beta = equal_metrics()
        else:
            beta = warm_up(window_pairs(sector, window.index + 1))
        reference = latency_reference(window)
        pair_lines = [pair.line for pair in sector.pairs]
        for index, (difference0, difference1) in backward_recursion(pairs, beta):
            arrival = pairs[index].line
            outputs.append(LlrPair(sector.number, window.index, window.number, index,
                                   scale_llr(difference0), scale_llr(difference1),
                                   difference0, difference1, arrival, reference,
                                   accepted_between(pair_lines, arrival, reference),
                                   out_line(window, index)))
    return Result(outputs, (detector.status >> 8) & 0xF, detector.sectors, windows)


def latency_violations(result):
    """Predicted outputs that miss the latency rule with no op pauses."""
    misses = []
    for output in result.outputs:
        latency = output.out_line - output.arrival
        gaps = output.reference - output.arrival - output.pairs
        if latency > LATENCY_BOUND + gaps or (gaps == 0 and latency > LATENCY_CEILING):
            misses.append((output, latency, gaps))
    return misses

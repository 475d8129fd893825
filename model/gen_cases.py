#!/usr/bin/env python3
"""Writes the testbench's case files in tests/cases from the reference model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tdmr_model as model
from tdmr_model import (CONTROL, NBR_OFFSET, NBR_THRESHOLD, PAIRS_PER_WINDOW, PREDICTOR,
                        SECTOR_WINDOWS, STATUS, TABLE_BASE, TABLE_ENTRIES, TARGET, Line, Op)

STIM_DIGITS = 11
CONFIG_DIGITS = 11
OPS_DIGITS = 12
EXPECT_DIGITS = 16
MAX_LINES = 1 << 15


# Stream builder

def sample_word(x0, x1):
    return (x0 & 0x7F) | ((x1 & 0x7F) << 7)


def beat_word(upper0, lower0, upper1, lower1):
    return (upper0 & 0x3F) | ((lower0 & 0x3F) << 6) | ((upper1 & 0x3F) << 12) | ((lower1 & 0x3F) << 18)


class Stream:
    def __init__(self):
        self.lines = []
        self.ops = []
        self.last_op_line = -1

    @property
    def end(self):
        return len(self.lines)

    def at(self, number):
        while len(self.lines) <= number:
            self.lines.append(Line())
        return self.lines[number]

    def idle(self, count):
        if count > 0:
            self.at(self.end + count - 1)

    def pair(self, number, x0, x1, start=False):
        line = self.at(number)
        assert not line.smp_valid, f"two pairs in line {number}"
        line.smp_valid = 1
        line.smp_start = int(start)
        line.smp_data = sample_word(x0, x1)

    def beat(self, number, data, marker=False):
        line = self.at(number)
        assert not line.nbr_valid, f"two beats in line {number}"
        line.nbr_valid = 1
        line.nbr_start = int(marker)
        line.nbr_data = data

    def op(self, number, kind, address, data):
        assert number > self.last_op_line, "ops must be in line order, one a line"
        self.at(number).op = 1
        self.ops.append(Op(kind, address, data))
        self.last_op_line = number

    def write(self, address, data):
        """Op on a fresh idle line at the end of the stream."""
        self.op(self.end, model.OP_WRITE, address, data)

    def core_reset(self, cycles):
        self.op(self.end, model.OP_CORE_RESET, 0, cycles)

    def place(self, number, samples, start=True, gaps=None):
        """Pairs from line number on, with idle cycles before the pair indices in gaps."""
        gaps = gaps or {}
        lines = []
        for index, (x0, x1) in enumerate(samples):
            number += gaps.get(index, 0)
            self.pair(number, x0, x1, start and index == 0)
            lines.append(number)
            number += 1
        return lines

    def run(self, config_writes):
        return model.run_stream(config_writes, self.lines, self.ops)


# Neighbor stream

class NeighborPlan:
    """Beats of one sector: the marked beat, the offset's lead-in and one beat a pair."""

    def __init__(self, offset, beats, pair_lines):
        assert len(beats) >= offset + len(pair_lines)
        self.offset = offset
        self.beats = beats
        self.pair_lines = pair_lines


def schedule_neighbor(stream, plans, first_line, lead, blocked=(), tail=2):
    """Sends the beats of plans in order, keeping about lead beats ahead of the pairs.

    A beat goes out when it is fewer than lead beats ahead of the next pair's
    beat, so sample gaps do not let the lead grow without bound. Lines in
    blocked carry no beat, and no marker goes on a line that opens a sector.
    The tail beats follow the last plan, because a pair can use its beat only
    once the beat after it has arrived too. Returns the line after the last beat.
    """
    blocked = set(blocked)
    queue = []
    needs = []
    base = 0
    for plan in plans:
        for index, data in enumerate(plan.beats):
            queue.append((data, index == 0))
        for index, line in enumerate(plan.pair_lines):
            needs.append((line, base + plan.offset + index))
        base += len(plan.beats)
    queue += [(0, False)] * tail
    needs.sort()

    line = first_line
    sent = 0
    need_index = 0
    while sent < len(queue):
        while need_index < len(needs) and needs[need_index][0] <= line:
            need_index += 1
        next_need = needs[need_index][1] if need_index < len(needs) else len(queue)
        data, marker = queue[sent]
        current = stream.at(line)
        opening = current.smp_valid and current.smp_start
        if line not in blocked and not current.nbr_valid and sent - next_need < lead and not (marker and opening):
            stream.beat(line, data, marker)
            sent += 1
        line += 1
        assert line < MAX_LINES
    return line


# Channel

def gauss_round(value):
    return int(math.floor(value + 0.5))


class Channel:
    """Random bits through the target with inter-track interference and AR(1) noise."""

    def __init__(self, seed, gains=(12, 24, 12), sigma=5.0, rho=0.25, iti=3.0,
                 nbr_mean=12.0, nbr_sigma=8.0):
        self.rng = random.Random(seed)
        self.gains = gains
        self.sigma = sigma
        self.rho = rho
        self.iti = iti
        self.nbr_mean = nbr_mean
        self.nbr_sigma = nbr_sigma
        self.history = [self.rng.getrandbits(1), self.rng.getrandbits(1)]
        self.noise = 0.0

    def bit(self):
        bit = self.rng.getrandbits(1)
        a = [model.level(b) for b in (bit, self.history[-1], self.history[-2])]
        self.history = [self.history[-1], bit]
        upper = model.level(self.rng.getrandbits(1))
        lower = model.level(self.rng.getrandbits(1))
        self.noise = self.rho * self.noise + self.rng.gauss(0.0, self.sigma)
        clean = sum(g * level for g, level in zip(self.gains, a))
        sample = model.sat(gauss_round(clean + self.iti * (upper + lower) + self.noise), -64, 63)
        soft = [model.sat(gauss_round(self.nbr_mean * track + self.rng.gauss(0.0, self.nbr_sigma)), -32, 31)
                for track in (upper, lower)]
        return bit, sample, soft

    def pairs(self, count):
        samples, beats, bits = [], [], []
        for _ in range(count):
            bit0, x0, soft0 = self.bit()
            bit1, x1, soft1 = self.bit()
            samples.append((x0, x1))
            beats.append(beat_word(soft0[0], soft0[1], soft1[0], soft1[1]))
            bits.append((bit0, bit1))
        return samples, beats, bits

    def filler(self, count):
        return self.pairs(count)[1]

    def predictor(self):
        return gauss_round(32 * self.rho)

    def table(self, scale=8.0, jitter=2.0):
        """Weights as scaled inverse variances, biases as log deviations, means from the contexts.

        The metric unit is 1/scale nat. An unreliable neighbor adds its
        interference to the variance instead of to the mean, and a transition
        (c3 differs from c2) adds some jitter.
        """
        base = self.sigma ** 2
        rows = []
        for ctx_upper in range(3):
            for ctx_lower in range(3):
                signs = [{0: 0, 1: 1, 2: -1}[ctx] for ctx in (ctx_upper, ctx_lower)]
                for branch in range(8):
                    transition = (branch >> 2) != ((branch >> 1) & 1)
                    variance = (base + signs.count(0) * self.iti ** 2 + 2 * (self.rho * self.iti) ** 2
                                + (jitter ** 2 if transition else 0.0))
                    weight = model.sat(gauss_round(scale * 1024 / (8 * variance)), 0, 255)
                    bias = model.sat(gauss_round(scale * 0.5 * math.log(variance / base)), 0, 255)
                    mean = model.sat(gauss_round(2 * self.iti * sum(signs)), -64, 63)
                    rows.append((weight, bias, mean))
        return rows


def table_writes(rows):
    return [(TABLE_BASE + 4 * row, model.table_word(*entry)) for row, entry in enumerate(rows)]


def channel_config(channel, windows, offset, threshold):
    writes = [(TARGET, model.target_word(*channel.gains)),
              (PREDICTOR, channel.predictor() & 0x3F),
              (NBR_OFFSET, offset),
              (NBR_THRESHOLD, threshold),
              (SECTOR_WINDOWS, windows)]
    return writes + table_writes(channel.table())


# Cases

class Case:
    def __init__(self, name, config_writes, stream, expect_status, bits=None):
        self.name = name
        self.config_writes = config_writes
        self.stream = stream
        self.expect_status = expect_status
        self.bits = bits or {}
        self.result = None


def pad(stream):
    """Idle lines past the latest LLR pair that the schedule allows after the last event."""
    last_pair = max((number for number, line in enumerate(stream.lines) if line.smp_valid), default=0)
    stream.idle(max(last_pair + 230, stream.last_op_line + 90) - stream.end)


def case_workload():
    channel = Channel(seed=101)
    windows = 8
    offset = 4
    config = channel_config(channel, windows, offset, threshold=6)
    stream = Stream()
    plans, bits = [], {}
    line = 110
    for sector in range(6):
        samples, beats, sector_bits = channel.pairs(PAIRS_PER_WINDOW * windows)
        lines = stream.place(line, samples)
        plans.append(NeighborPlan(offset, channel.filler(offset) + beats, lines))
        bits[sector] = sector_bits
        line = lines[-1] + 1
    schedule_neighbor(stream, plans, 0, lead=100)
    pad(stream)
    return Case("workload", config, stream, 0, bits)


def case_gaps():
    channel = Channel(seed=202)
    config = channel_config(channel, 3, 0, threshold=6)
    stream = Stream()
    plans = []
    sector_pairs = 3 * PAIRS_PER_WINDOW
    line = 60

    def sector(count, gaps=None):
        nonlocal line
        samples, beats, _ = channel.pairs(count)
        lines = stream.place(line, samples, gaps=gaps)
        plans.append(NeighborPlan(0, beats, lines))
        line = lines[-1] + 1

    # gaps between complete sectors
    sector(sector_pairs)
    for gap in (0, 1, 40, 63, 64, 127):
        line += gap
        sector(sector_pairs)

    # gaps inside, early start in mid-window, stray pairs after a complete sector
    line += 30
    sector(2 * PAIRS_PER_WINDOW + 30, gaps={10: 1, 70: 5, 100: 90, 140: 17})
    sector(sector_pairs, gaps={64: 3, 130: 120})
    for gap in (0, 0, 0, 20, 1):
        line += gap
        x0, x1 = channel.pairs(1)[0][0]
        stream.pair(line, x0, x1)
        line += 1

    # early start with no complete window, then at a window boundary
    line += 50
    sector(20)
    sector(sector_pairs)
    line += 10
    sector(PAIRS_PER_WINDOW)
    sector(sector_pairs, gaps={5: 63, 64: 64})

    schedule_neighbor(stream, plans, 0, lead=60)
    pad(stream)
    expect = (model.EARLY_START | model.STRAY_PAIR) >> 8
    return Case("gaps", config, stream, expect)


def case_sectors():
    channel = Channel(seed=303)
    config = channel_config(channel, 1, 0, threshold=6)
    stream = Stream()

    def group(start, sizes, lead=80):
        plans = []
        line = start
        for windows in sizes:
            samples, beats, _ = channel.pairs(PAIRS_PER_WINDOW * windows)
            lines = stream.place(line, samples)
            plans.append(NeighborPlan(0, beats, lines))
            line = lines[-1] + 1
        schedule_neighbor(stream, plans, max(0, start - lead - 2), lead=lead)
        stream.idle(line - stream.end)

    # one-window sectors after an idle detector
    group(40, [1])
    group(stream.end + 300, [1])
    group(stream.end + 50, [1] * 6)

    stream.write(SECTOR_WINDOWS, 3)
    group(stream.end + 90, [3] * 4)

    stream.write(SECTOR_WINDOWS, 5)
    group(stream.end + 90, [5] * 3)

    # 1, 3, 1, 2 and 5 windows back to back, the short ones ended by early starts at window boundaries
    group(stream.end + 20, [1, 3, 1, 2, 5])

    pad(stream)
    return Case("sectors", config, stream, model.EARLY_START >> 8)


def case_neighbor():
    channel = Channel(seed=404, iti=5.0)
    config = channel_config(channel, 2, 20, threshold=6)
    stream = Stream()
    sector_pairs = 2 * PAIRS_PER_WINDOW

    def beats_from(line, beats, marker=True):
        for index, data in enumerate(beats):
            stream.beat(line + index, data, marker and index == 0)
        return line + len(beats)

    # A has a 5-cycle sample gap while the neighbor stream runs on, B follows at once
    base = 10
    samples_a, beats_a, _ = channel.pairs(sector_pairs)
    samples_b, beats_b, _ = channel.pairs(sector_pairs)
    after = beats_from(base, channel.filler(20) + beats_a)
    after = beats_from(after, channel.filler(20) + beats_b)
    beats_from(after, channel.filler(24), marker=False)
    lines = stream.place(base + 50, samples_a, gaps={41: 5})
    stream.place(lines[-1] + 1, samples_b)

    # offset 0, leads of 2, 1, 2, 253, 254 and 253
    stream.write(NBR_OFFSET, 0)
    base = stream.end + 5
    samples, beats, _ = channel.pairs(sector_pairs)
    lines = stream.place(base + 2, samples, gaps={40: 1, 70: 251, 90: 1})
    extra = channel.filler(400)
    beat_lines = [line for line in range(base, lines[-1] + 1) if line not in (base + 30, base + 2 + 100 + 252)]
    for index, line in enumerate(beat_lines):
        data = beats[index] if index < len(beats) else extra[index - len(beats)]
        stream.beat(line, data, index == 0)

    # offset 255
    stream.write(NBR_OFFSET, 255)
    stream.write(SECTOR_WINDOWS, 1)
    base = stream.end + 5
    samples, beats, _ = channel.pairs(PAIRS_PER_WINDOW)
    beats_from(base, channel.filler(255) + beats + channel.filler(60))
    stream.place(base + 295, samples)
    stream.idle(base + 255 + 64 + 60 - stream.end)

    # gaps in both streams, a neighbor gap just before a first pair
    stream.write(NBR_OFFSET, 10)
    stream.write(SECTOR_WINDOWS, 2)
    rng = random.Random(405)
    plans = []
    part_start = stream.end
    line = part_start + 40
    for _ in range(2):
        samples, beats, _ = channel.pairs(sector_pairs)
        gaps = {index: rng.choice((1, 1, 2, 3, 6)) for index in range(1, sector_pairs) if rng.random() < 0.25}
        lines = stream.place(line, samples, gaps=gaps)
        plans.append(NeighborPlan(10, channel.filler(10) + beats, lines))
        line = lines[-1] + 9
    first_b = plans[1].pair_lines[0]
    blocked = {number for number in range(part_start, line) if rng.random() < 0.2}
    blocked |= set(range(first_b - 8, first_b))
    schedule_neighbor(stream, plans, plans[0].pair_lines[0] - 40, lead=30, blocked=blocked)

    # thresholds 0 and 32 with values at the context edges
    edge_values = (-32, -31, -1, 0, 1, 31)
    for threshold in (0, 32):
        stream.write(NBR_OFFSET, 0)
        stream.write(NBR_THRESHOLD, threshold)
        samples, _, _ = channel.pairs(sector_pairs)
        beats = [beat_word(*[rng.choice(edge_values) for _ in range(4)]) for _ in range(sector_pairs)]
        base = stream.end + 5
        lines = stream.place(base + 20, samples)
        schedule_neighbor(stream, [NeighborPlan(0, beats, lines)], base, lead=20)
    stream.write(NBR_THRESHOLD, 6)

    # the lead passes 1023 in a sample gap, and the sector stays lost once it is back in range
    stream.write(SECTOR_WINDOWS, 16)
    base = stream.end + 5
    samples, beats, _ = channel.pairs(16 * PAIRS_PER_WINDOW)
    lines = stream.place(base + 10, samples, gaps={20: 1030})
    data = beats + channel.filler(110)
    beat_lines = list(range(base, lines[20])) + list(range(lines[960], lines[-1] + 3))
    for index, line in enumerate(beat_lines):
        stream.beat(line, data[index], index == 0)

    # a marker in the cycle of a sector's first pair is taken by that sector,
    # so the next sector gets its own marker
    stream.write(NBR_OFFSET, 0)
    stream.write(SECTOR_WINDOWS, 1)
    base = stream.end + 5
    samples, _, _ = channel.pairs(PAIRS_PER_WINDOW)
    beats_from(base, channel.filler(PAIRS_PER_WINDOW + 2))
    stream.place(base, samples)
    samples, beats, _ = channel.pairs(PAIRS_PER_WINDOW)
    second = base + PAIRS_PER_WINDOW + 10
    beats_from(second, beats + channel.filler(4))
    stream.place(second + 30, samples)

    # Markers pass through every slot of a full queue before their sectors
    # take them, with leads just outside and just inside the top of the
    # window, so that a wrong count in any slot changes which pairs are used.
    for lead in (254, 253):
        base = stream.end + 5
        data = []
        for number in range(5):
            samples, beats, _ = channel.pairs(PAIRS_PER_WINDOW)
            stream.place(base + lead + number * PAIRS_PER_WINDOW, samples)
            data += beats
        data += channel.filler(lead)
        for index, value in enumerate(data):
            stream.beat(base + index, value, index % PAIRS_PER_WINDOW == 0 and index < 5 * PAIRS_PER_WINDOW)

    # a sector that opens with an empty queue
    samples, _, _ = channel.pairs(PAIRS_PER_WINDOW)
    stream.write(SECTOR_WINDOWS, 1)
    stream.place(stream.end + 5, samples)
    stream.idle(5)
    stream.write(STATUS, 0xF00)

    # five markers in a row: the fifth overflows, the four sectors take the first four
    base = stream.end + 5
    for marker in range(5):
        stream.beat(base + marker, channel.filler(1)[0], True)
    beats_from(base + 5, channel.filler(4 * PAIRS_PER_WINDOW + 10), marker=False)
    line = base + 10
    for _ in range(4):
        samples, _, _ = channel.pairs(PAIRS_PER_WINDOW)
        lines = stream.place(line, samples)
        line = lines[-1] + 1

    pad(stream)
    return Case("neighbor", config, stream, model.NBR_ERROR >> 8)


def case_reset_neighbor():
    channel = Channel(seed=505)
    config = channel_config(channel, 2, 0, threshold=6)
    stream = Stream()
    sector_pairs = 2 * PAIRS_PER_WINDOW

    # traffic: a complete sector, stray pairs, and a sector left open with a marker queued behind it
    samples_a, beats_a, _ = channel.pairs(sector_pairs)
    lines_a = stream.place(60, samples_a)
    line = lines_a[-1] + 1
    for _ in range(3):
        x0, x1 = channel.pairs(1)[0][0]
        stream.pair(line, x0, x1)
        line += 1
    samples_b, beats_b, _ = channel.pairs(PAIRS_PER_WINDOW + 30)
    lines_b = stream.place(line + 4, samples_b)
    plans = [NeighborPlan(0, beats_a, lines_a),
             NeighborPlan(0, beats_b + channel.filler(sector_pairs - len(samples_b)), lines_b),
             NeighborPlan(0, channel.filler(sector_pairs), [])]
    schedule_neighbor(stream, plans, 0, lead=50)
    stream.idle(lines_b[-1] + 240 - stream.end)

    # core reset, then a new configuration with the default table
    stream.core_reset(5)
    stream.write(SECTOR_WINDOWS, 2)
    stream.write(NBR_OFFSET, 200)
    stream.write(NBR_THRESHOLD, 6)
    stream.write(TARGET, model.target_word(*channel.gains))
    stream.write(CONTROL, 1)

    # offset 200 with 100 beats received: the lead climbs from -100 by one every second pair
    base = stream.end
    samples, beats, _ = channel.pairs(sector_pairs)
    for index, data in enumerate(channel.filler(200) + beats + channel.filler(40)):
        stream.beat(base + index, data, index == 0)
    stream.place(base + 100, samples, gaps={index: 1 for index in range(1, sector_pairs)})
    stream.idle(5)

    stream.write(NBR_OFFSET, 0)
    samples, beats, _ = channel.pairs(sector_pairs)
    line = stream.end + 40
    lines = stream.place(line, samples)
    schedule_neighbor(stream, [NeighborPlan(0, beats, lines)], line - 40, lead=30)

    pad(stream)
    return Case("reset_neighbor", config, stream, model.NBR_MISSING >> 8)


def case_extreme():
    rng = random.Random(606)
    stream = Stream()

    def extreme(choices, low, high):
        pick = rng.random()
        if pick < 0.3:
            return choices[0]
        if pick < 0.6:
            return choices[1]
        return rng.randint(low, high)

    def samples(count, bias_to=None):
        result = []
        for _ in range(count):
            if bias_to is not None and rng.random() < 0.7:
                result.append((bias_to, bias_to))
            else:
                result.append((extreme((-64, 63), -64, 63), extreme((-64, 63), -64, 63)))
        return result

    def beats(count):
        return [beat_word(*[extreme((-32, 31), -32, 31) for _ in range(4)]) for _ in range(count)]

    def sector(pair_samples):
        start = stream.end + 30
        lines = stream.place(start, pair_samples)
        schedule_neighbor(stream, [NeighborPlan(0, beats(len(lines)), lines)], start - 25, lead=20)
        stream.idle(2)

    def rewrite_table(rows):
        for address, data in table_writes(rows):
            stream.write(address, data)

    # random table with extreme fields, extreme target and predictor
    table = [(extreme((0, 255), 0, 255), extreme((0, 255), 0, 255), extreme((-64, 63), -64, 63))
             for _ in range(TABLE_ENTRIES)]
    config = [(SECTOR_WINDOWS, 2), (TARGET, model.target_word(-64, 63, -64)), (PREDICTOR, 0x20),
              (NBR_THRESHOLD, 1)] + table_writes(table)
    sector(samples(2 * PAIRS_PER_WINDOW))

    # q saturates: p = -32 with x = -64
    stream.write(TARGET, model.target_word(-64, -64, -64))
    sector(samples(2 * PAIRS_PER_WINDOW, bias_to=-64))

    # all-zero table
    rewrite_table([(0, 0, 0)] * TABLE_ENTRIES)
    sector(samples(2 * PAIRS_PER_WINDOW))

    # weights 255 and biases 255: metrics and LLRs saturate
    stream.write(TARGET, model.target_word(63, 63, 63))
    stream.write(PREDICTOR, 31)
    rewrite_table([(255, 255 if row % 3 == 0 else 0, (-64, 63, 0)[row % 3]) for row in range(TABLE_ENTRIES)])
    sector(samples(2 * PAIRS_PER_WINDOW))

    # mean shifts at both ends with moderate weights
    stream.write(TARGET, model.target_word(-64, 0, 0))
    stream.write(PREDICTOR, 0x20)
    rewrite_table([(8, row, (-64, 63)[row % 2]) for row in range(TABLE_ENTRIES)])
    sector(samples(2 * PAIRS_PER_WINDOW))

    pad(stream)
    return Case("extreme", config, stream, 0)


def case_run():
    channel = Channel(seed=707)
    config = [(NBR_THRESHOLD, 6), (TARGET, model.target_word(*channel.gains)),
              (PREDICTOR, channel.predictor() & 0x3F)] + table_writes(channel.table())
    stream = Stream()

    # a 32-window sector one pair short, ended by clearing RUN
    samples, beats, _ = channel.pairs(32 * PAIRS_PER_WINDOW - 1)
    lines = stream.place(60, samples)
    schedule_neighbor(stream, [NeighborPlan(0, beats, lines)], 0, lead=50)
    stream.idle(lines[-1] + 20 - stream.end)
    stream.write(CONTROL, 0)

    # configuration accepted afterwards, pairs and a marker while RUN is 0
    stream.write(SECTOR_WINDOWS, 2)
    stream.write(NBR_OFFSET, 3)
    samples, beats, _ = channel.pairs(10)
    lines = stream.place(stream.end + 5, samples)
    for index, line in enumerate(lines):
        stream.beat(line - 2, beats[index], index == 0)
    stream.idle(5)
    stream.write(CONTROL, 1)

    def sector(count, lead=40):
        samples, beats, _ = channel.pairs(count)
        start = stream.end + lead + 5
        lines = stream.place(start, samples)
        schedule_neighbor(stream, [NeighborPlan(3, channel.filler(3) + beats, lines)], start - lead - 5, lead=lead)
        stream.idle(lines[-1] + 5 - stream.end)

    sector(2 * PAIRS_PER_WINDOW)

    # RUN cleared in a sector with no complete window, then one more sector
    sector(40)
    stream.write(CONTROL, 0)
    stream.write(CONTROL, 1)
    sector(2 * PAIRS_PER_WINDOW)

    # A marker whose sector never comes is still queued when RUN is cleared
    # with both streams idle. The next sector must take its own marker.
    base = stream.end + 5
    for index, value in enumerate(channel.filler(30)):
        stream.beat(base + index, value, index == 0)
    stream.idle(10)
    stream.write(CONTROL, 0)
    stream.write(CONTROL, 1)
    sector(2 * PAIRS_PER_WINDOW)

    pad(stream)
    return Case("run", config, stream, 0)


def simple_case(name, seed, config_of, windows, sectors, gap, offset, lead, gains=(12, 24, 12)):
    channel = Channel(seed=seed, gains=gains)
    config = config_of(channel)
    stream = Stream()
    plans = []
    line = lead + offset + 10
    for _ in range(sectors):
        samples, beats, _ = channel.pairs(windows * PAIRS_PER_WINDOW)
        lines = stream.place(line, samples)
        plans.append(NeighborPlan(offset, channel.filler(offset) + beats, lines))
        line = lines[-1] + 1 + gap
    schedule_neighbor(stream, plans, 0, lead=lead)
    pad(stream)
    return Case(name, config, stream, 0)


def case_config_stream():
    def config_of(channel):
        writes = channel_config(channel, 3, 7, threshold=9)
        writes[1] = (PREDICTOR, (-5) & 0x3F)
        return writes
    return simple_case("config_stream", 808, config_of, 3, 2, 0, 7, 40, gains=(10, 20, 10))


def case_after_reset():
    return simple_case("after_reset", 909, lambda channel: [(SECTOR_WINDOWS, 2)], 2, 1, 0, 0, 30,
                       gains=(8, 16, 8))


def case_apb_traffic():
    return simple_case("apb_traffic", 1010, lambda channel: channel_config(channel, 4, 2, threshold=6),
                       4, 4, 30, 2, 40)


CASES = [case_workload, case_gaps, case_sectors, case_neighbor, case_reset_neighbor,
         case_extreme, case_run, case_config_stream, case_after_reset, case_apb_traffic]


# Case files

def stim_word(line):
    return ((line.op << 42) | (line.smp_valid << 41) | (line.smp_start << 40) | (line.smp_data << 26)
            | (line.nbr_valid << 25) | (line.nbr_start << 24) | line.nbr_data)


def expect_word(output):
    assert output.arrival < MAX_LINES and output.reference < MAX_LINES and output.pairs < (1 << 13)
    return ((output.window << 55) | (output.data << 43) | (output.arrival << 28)
            | (output.reference << 13) | output.pairs)


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in [len(words)] + words)


def case_files(case):
    result = case.result
    expect = [len(result.outputs), result.status] + [expect_word(output) for output in result.outputs]
    return {
        f"{case.name}.cfg.hex": hex_lines([(address << 32) | data for address, data in case.config_writes],
                                          CONFIG_DIGITS),
        f"{case.name}.stim.hex": hex_lines([stim_word(line) for line in case.stream.lines], STIM_DIGITS),
        f"{case.name}.ops.hex": hex_lines([(op.kind << 44) | (op.address << 32) | op.data
                                           for op in case.stream.ops], OPS_DIGITS),
        f"{case.name}.exp.hex": "".join(f"{word:0{EXPECT_DIGITS}x}\n" for word in expect),
    }


def read_words(path):
    words = [int(text, 16) for text in path.read_text().split()]
    assert words and words[0] == len(words) - 1, f"{path}: count does not match"
    return words[1:]


def read_case(directory, name):
    config = [(word >> 32, word & 0xFFFFFFFF) for word in read_words(directory / f"{name}.cfg.hex")]
    lines = [Line((word >> 42) & 3, (word >> 41) & 1, (word >> 40) & 1, (word >> 26) & 0x3FFF,
                  (word >> 25) & 1, (word >> 24) & 1, word & 0xFFFFFF)
             for word in read_words(directory / f"{name}.stim.hex")]
    ops = [Op(word >> 44, (word >> 32) & 0xFFF, word & 0xFFFFFFFF)
           for word in read_words(directory / f"{name}.ops.hex")]
    expect_text = (directory / f"{name}.exp.hex").read_text().split()
    return config, lines, ops, [int(text, 16) for text in expect_text]


# Figures

def bit_error_rate(case):
    errors = undecided = total = 0
    for output in case.result.outputs:
        bits = case.bits[output.sector][PAIRS_PER_WINDOW * output.window + output.pair]
        for llr, bit in ((output.llr0, bits[0]), (output.llr1, bits[1])):
            total += 1
            if llr == 0:
                undecided += 1
            elif (llr < 0) != bool(bit):
                errors += 1
    return errors, undecided, total


def summary(case):
    result = case.result
    misses = model.latency_violations(result)
    latency = max((output.out_line - output.arrival for output in result.outputs), default=0)
    missing = sum(pair.missing for sector in result.sectors for pair in sector.pairs)
    text = (f"{case.name:15s} lines {len(case.stream.lines):6d}  ops {len(case.stream.ops):4d}  "
            f"pairs out {len(result.outputs):5d}  sectors {len(result.sectors):3d}  "
            f"status {result.status:x}  missing {missing:4d}  predicted latency max {latency}")
    if misses:
        text += f"  LATENCY MISSES {len(misses)}"
    return text, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--check", action="store_true",
                        help="rerun the model on the files in directory and compare, writing nothing")
    args = parser.parse_args()

    failures = 0
    total_lines = 0
    for build in CASES:
        case = build()
        case.result = case.stream.run(case.config_writes)
        assert max((output.out_line for output in case.result.outputs), default=0) < len(case.stream.lines)
        if case.result.status != case.expect_status:
            print(f"{case.name}: status {case.result.status:x}, intended {case.expect_status:x}")
            failures += 1
        files = case_files(case)
        if args.check:
            config, lines, ops, _ = read_case(args.directory, case.name)
            rerun = model.run_stream(config, lines, ops)
            for file_name, text in files.items():
                if (args.directory / file_name).read_text() != text:
                    print(f"{file_name}: differs from the generator")
                    failures += 1
            if [output.data for output in rerun.outputs] != [output.data for output in case.result.outputs]:
                print(f"{case.name}: model on the files differs")
                failures += 1
        else:
            args.directory.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (args.directory / file_name).write_text(text)
        text, misses = summary(case)
        print(text)
        failures += len(misses)
        total_lines += len(case.stream.lines)
        if case.bits:
            errors, undecided, total = bit_error_rate(case)
            print(f"{'':15s} bit error rate of LLR signs {errors}/{total} = {errors / total:.2e}, "
                  f"LLR 0 at {undecided} bits")
    print(f"stream lines over all cases: {total_lines}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

"""Hand-worked checks of the reference model."""

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tdmr_model as model
from gen_cases import NeighborPlan, Stream, beat_word, schedule_neighbor
from tdmr_model import (CONTROL, NBR_OFFSET, NBR_THRESHOLD, PAIRS_PER_WINDOW, PREDICTOR, SECTOR_WINDOWS,
                        STATUS, TARGET)

FLAT_TABLE = [(16, 0, 0)] * model.TABLE_ENTRIES


def config(**fields):
    result = model.Config()
    for name, value in fields.items():
        setattr(result, name, value)
    return result


def noiseless_samples(bits, target, history=(0, 0)):
    levels = [model.level(bit) for bit in list(history) + list(bits)]
    g0, g1, g2 = target
    samples = [g0 * levels[k] + g1 * levels[k - 1] + g2 * levels[k - 2] for k in range(2, len(levels))]
    return list(zip(samples[0::2], samples[1::2]))


def sector_stream(*sectors, first_line=4, with_marker=True):
    """Sectors of the given samples back to back, each with its marker and a lead of three beats."""
    stream = Stream()
    plans = []
    line = first_line
    for samples in sectors:
        lines = stream.place(line, samples)
        plans.append(NeighborPlan(0, [0] * len(samples), lines))
        line = lines[-1] + 1
    if with_marker:
        schedule_neighbor(stream, plans, 0, lead=3)
    return stream


def radix2_forward(alpha, metrics):
    first = [None] * 8
    for state in range(8):
        for bit in (0, 1):
            target = 4 * bit + (state >> 1)
            candidate = alpha[state] + metrics[8 * bit + state]
            if first[target] is None or candidate < first[target]:
                first[target] = candidate
    second = [None] * 8
    for state in range(8):
        for bit in (0, 1):
            target = 4 * bit + (state >> 1)
            candidate = first[state] + metrics[16 + 8 * bit + state]
            if second[target] is None or candidate < second[target]:
                second[target] = candidate
    return second


def radix2_backward(beta_next, metrics):
    middle = []
    for state in range(8):
        middle.append(min(beta_next[4 * bit + (state >> 1)] + metrics[16 + 8 * bit + state] for bit in (0, 1)))
    return [min(middle[4 * bit + (state >> 1)] + metrics[8 * bit + state] for bit in (0, 1)) for state in range(8)]


def random_metrics(rng, high=255):
    return [rng.randint(0, high) for _ in range(32)]


class NotationTest(unittest.TestCase):
    def test_rnd_half_steps(self):
        self.assertEqual(model.rnd(8, 4), 1)
        self.assertEqual(model.rnd(-8, 4), -1)
        self.assertEqual(model.rnd(24, 4), 2)
        self.assertEqual(model.rnd(-24, 4), -2)
        self.assertEqual(model.rnd(7, 4), 0)
        self.assertEqual(model.rnd(-7, 4), 0)
        self.assertEqual(model.rnd(9, 4), 1)
        self.assertEqual(model.rnd(-9, 4), -1)
        self.assertEqual(model.rnd(4, 3), 1)
        self.assertEqual(model.rnd(-4, 3), -1)
        self.assertEqual(model.rnd(-12, 3), -2)
        self.assertEqual(model.rnd(512, 10), 1)
        self.assertEqual(model.rnd(511, 10), 0)

    def test_signed_fields(self):
        self.assertEqual(model.signed(0x40, 7), -64)
        self.assertEqual(model.signed(0x3F, 7), 63)
        self.assertEqual(model.signed(0x20, 6), -32)
        self.assertEqual(model.signed(0x1F, 6), 31)


class NoisePredictionTest(unittest.TestCase):
    def test_q_saturates_at_127(self):
        # p = -32 and x = -64 give 2048 / 16 = 128, which saturates to 127
        u0, u1 = model.live_terms(-64, 5, -64, -32)
        self.assertEqual(u0, -128 - 127)
        self.assertEqual(u1, 10 - 127)

    def test_q_negative_side(self):
        u0, u1 = model.live_terms(63, 0, 63, -32)
        self.assertEqual(u0, 126 + 126)
        self.assertEqual(u1, 0 + 126)

    def test_previous_sample(self):
        # p = 1/2: xp is the later sample of the sector's previous pair, and 0 at a first pair
        stream = sector_stream([(10, 20), (4, 6)] + [(0, 0)] * 62, [(7, 0)] + [(0, 0)] * 63)
        table = [(model.TABLE_BASE + 4 * row, 16) for row in range(model.TABLE_ENTRIES)]
        result = stream.run([(SECTOR_WINDOWS, 1), (PREDICTOR, 16), (TARGET, 0)] + table)
        flat = config()
        first, second = result.sectors[0].pairs[:2]
        self.assertEqual(first.metrics, model.bit_metrics(20, 1, 1, [0] * 16, flat.table)
                         + model.bit_metrics(40 - 10, 1, 1, [0] * 16, flat.table))
        self.assertEqual(second.metrics, model.bit_metrics(8 - 20, 1, 1, [0] * 16, flat.table)
                         + model.bit_metrics(12 - 4, 1, 1, [0] * 16, flat.table))
        self.assertEqual(result.sectors[1].pairs[0].metrics[0], model.bit_metrics(14, 1, 1, [0] * 16, flat.table)[0])

    def test_q_rounding_tie(self):
        self.assertEqual(model.live_terms(0, 0, 8, 1), (-1, 0))
        self.assertEqual(model.live_terms(0, 0, 8, -1), (1, 0))
        self.assertEqual(model.live_terms(0, 0, 7, 1), (0, 0))

    def test_target_terms_by_hand(self):
        # y = 3 a(c3); r = rnd(8 * 3 a(c2) / 16) = 2 a(c2), a tie of 1.5
        terms = model.target_terms((3, 0, 0), 8)
        for index in range(16):
            c3, c2 = (index >> 3) & 1, (index >> 2) & 1
            self.assertEqual(terms[index], 6 * model.level(c3) - 2 * model.level(c2))

    def test_default_target_terms(self):
        terms = model.target_terms((8, 16, 8), 0)
        self.assertEqual(terms[0b1110], 64)
        self.assertEqual(terms[0b0001], -64)
        self.assertEqual(terms[0b1010], 0)
        self.assertEqual(terms[0b0110], 32)


class TableRowTest(unittest.TestCase):
    def test_contexts_at_threshold(self):
        self.assertEqual(model.neighbor_context(5, 6), 0)
        self.assertEqual(model.neighbor_context(-5, 6), 0)
        self.assertEqual(model.neighbor_context(6, 6), 1)
        self.assertEqual(model.neighbor_context(-6, 6), 2)
        self.assertEqual(model.neighbor_context(0, 0), 1)
        self.assertEqual(model.neighbor_context(-1, 0), 2)
        self.assertEqual(model.neighbor_context(31, 32), 0)
        self.assertEqual(model.neighbor_context(-31, 32), 0)
        self.assertEqual(model.neighbor_context(-32, 32), 2)

    def test_beat_fields(self):
        beat = beat_word(9, -9, 0, -32)
        self.assertEqual(model.beat_contexts(beat, 1), (1, 2, 0, 2))

    def test_rows_of_both_bits(self):
        # weight 0 and bias = row make every metric show the row it came from
        table = [(0, row, 0) for row in range(model.TABLE_ENTRIES)]
        settings = config(table=table)
        metrics = model.branch_metrics(0, 0, 0, (2, 1, 0, 2), settings, [0] * 16)
        for index in range(16):
            self.assertEqual(metrics[index], 8 * (3 * 2 + 1) + (index >> 1))
            self.assertEqual(metrics[16 + index], 8 * (3 * 0 + 2) + (index >> 1))


class MetricTest(unittest.TestCase):
    def metric(self, v, weight=16, bias=0):
        table = [(weight, bias, 0)] * model.TABLE_ENTRIES
        return model.bit_metrics(v, 0, 0, [0] * 16, table)[0]

    def test_d_clamps(self):
        self.assertEqual(self.metric(-64), 64)
        self.assertEqual(self.metric(-65), 64)
        self.assertEqual(self.metric(-1000), 64)
        self.assertEqual(self.metric(63), 62)
        self.assertEqual(self.metric(64), 62)
        self.assertEqual(self.metric(1000), 62)

    def test_metric_saturates(self):
        self.assertEqual(self.metric(-64, weight=255), 255)
        self.assertEqual(self.metric(0, weight=0, bias=255), 255)
        self.assertEqual(self.metric(30, weight=200, bias=80), 255)
        self.assertEqual(self.metric(30, weight=200, bias=79), 255)
        self.assertEqual(self.metric(30, weight=200, bias=70), 246)

    def test_metric_rounding(self):
        self.assertEqual(self.metric(16, weight=2), 1)
        self.assertEqual(self.metric(15, weight=2), 0)
        self.assertEqual(self.metric(-16, weight=2, bias=7), 8)

    def test_mean_shift_sign(self):
        table = [(16, 0, -10)] * model.TABLE_ENTRIES
        metric = model.bit_metrics(-10, 0, 0, [0] * 16, table)[0]
        self.assertEqual(metric, 0)

    def test_word_layout(self):
        metrics = list(range(32))
        word = model.metric_word(metrics)
        self.assertEqual(word & 0xFF, 0)
        self.assertEqual((word >> 8 * 17) & 0xFF, 17)
        self.assertEqual(word >> 8 * 31, 31)


class TrellisTest(unittest.TestCase):
    def test_radix4_forward_is_two_radix2_steps(self):
        rng = random.Random(1)
        for _ in range(200):
            metrics = random_metrics(rng)
            alpha = [rng.randint(0, 300) for _ in range(8)]
            self.assertEqual(model.forward_step(alpha, metrics), radix2_forward(alpha, metrics))

    def test_radix4_backward_is_two_radix2_steps(self):
        rng = random.Random(2)
        for _ in range(200):
            metrics = random_metrics(rng)
            beta = [rng.randint(0, 300) for _ in range(8)]
            self.assertEqual(model.backward_step(beta, metrics), radix2_backward(beta, metrics))

    def test_gamma_is_nine_bits(self):
        metrics = [255] * 32
        self.assertEqual(max(model.gamma(metrics, s, b0, b1) for s in range(8) for b0 in (0, 1) for b1 in (0, 1)),
                         510)

    def test_stored_differences_saturate(self):
        self.assertEqual(model.stored_differences([100, 300, -100, 227, 100, 228, -27, -28]),
                         [0, 127, -128, 127, 0, 127, -127, -128])

    def test_path_sums_by_hand(self):
        # Only the backward metrics differ: the earlier bit at 1 leads to states
        # 2, 3, 6 and 7, which cost 200 more. The difference must not saturate.
        beta = [0, 0, 200, 200, 0, 0, 200, 200]
        self.assertEqual(model.path_sum_llrs([0] * 8, [0] * 32, beta), (200, 0))
        beta = [500, 500, 500, 500, 0, 0, 0, 0]
        self.assertEqual(model.path_sum_llrs([0] * 8, [0] * 32, beta), (0, -500))

    def test_llr_scaling(self):
        self.assertEqual([model.scale_llr(value) for value in (4, -4, 3, -3, 12, -12, 247, 248, -300)],
                         [1, -1, 0, 0, 2, -2, 31, 31, -31])


class DecodeTest(unittest.TestCase):
    def test_noiseless_bits_come_back(self):
        rng = random.Random(3)
        bits = [rng.getrandbits(1) for _ in range(2 * 2 * PAIRS_PER_WINDOW)]
        stream = sector_stream(noiseless_samples(bits, (8, 16, 8), history=(1, 0)))
        result = stream.run([(SECTOR_WINDOWS, 2), (PREDICTOR, 8)])
        self.assertEqual(len(result.outputs), 2 * PAIRS_PER_WINDOW)
        for output in result.outputs:
            k = 2 * (PAIRS_PER_WINDOW * output.window + output.pair)
            self.assertEqual(int(output.llr0 < 0), bits[k])
            self.assertEqual(int(output.llr1 < 0), bits[k + 1])
            self.assertNotEqual(output.llr0, 0)
            self.assertNotEqual(output.llr1, 0)

    def test_two_windows_match_bitwise_max_log(self):
        # With small weights no stored difference saturates, and the warm-up
        # over a sector's last window gives its exact backward metrics, so
        # every LLR difference must equal a bit-by-bit max-log computation.
        rng = random.Random(4)
        bits = [rng.getrandbits(1) for _ in range(2 * 2 * PAIRS_PER_WINDOW)]
        clean = noiseless_samples(bits, (8, 16, 8))
        samples = [(model.sat(x0 + rng.randint(-9, 9), -64, 63), model.sat(x1 + rng.randint(-9, 9), -64, 63))
                   for x0, x1 in clean]
        stream = sector_stream(samples)
        weights = [(model.TABLE_BASE + 4 * row, 2) for row in range(model.TABLE_ENTRIES)]
        result = stream.run([(SECTOR_WINDOWS, 2)] + weights)

        # metrics of bit k: index 8 b + s, s being the state before the bit
        bit_metrics = []
        for pair in result.sectors[0].pairs:
            bit_metrics += [pair.metrics[:16], pair.metrics[16:]]
        forward = [[0] * 8]
        for metrics in bit_metrics:
            forward.append([min(forward[-1][s] + metrics[8 * (t >> 2) + s] for s in range(8) if s >> 1 == t & 3)
                            for t in range(8)])
        backward = [[0] * 8]
        for metrics in reversed(bit_metrics):
            backward.insert(0, [min(backward[0][4 * b + (s >> 1)] + metrics[8 * b + s] for b in (0, 1))
                                for s in range(8)])

        for output in result.outputs:
            for position, difference in ((0, output.difference0), (1, output.difference1)):
                k = 2 * (PAIRS_PER_WINDOW * output.window + output.pair) + position
                best = {}
                for s in range(8):
                    for b in (0, 1):
                        path = forward[k][s] + bit_metrics[k][8 * b + s] + backward[k + 1][4 * b + (s >> 1)]
                        best[b] = min(best.get(b, path), path)
                self.assertEqual(difference, best[1] - best[0])

    def test_output_order(self):
        stream = sector_stream([(0, 0)] * (3 * PAIRS_PER_WINDOW))
        result = stream.run([(SECTOR_WINDOWS, 3)])
        order = [(output.window, output.pair) for output in result.outputs]
        self.assertEqual(order, [(window, pair) for window in range(3) for pair in range(63, -1, -1)])


class FramingTest(unittest.TestCase):
    def test_early_start_drops_partial_window(self):
        rng = random.Random(5)
        samples = [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(PAIRS_PER_WINDOW + 10)]
        stream = sector_stream(samples, [(1, 2)] * (2 * PAIRS_PER_WINDOW))
        result = stream.run([(SECTOR_WINDOWS, 2)])
        self.assertEqual(result.status, model.EARLY_START >> 8)
        self.assertEqual([(o.sector, o.window) for o in result.outputs[::PAIRS_PER_WINDOW]], [(0, 0), (1, 0), (1, 1)])

        # the remaining window is decoded as a sector's last window
        alone = sector_stream(samples[:PAIRS_PER_WINDOW]).run([(SECTOR_WINDOWS, 1)])
        self.assertEqual([o.data for o in result.outputs[:PAIRS_PER_WINDOW]], [o.data for o in alone.outputs])
        self.assertEqual(result.outputs[0].reference, result.sectors[1].open_line)

    def test_dropped_window_number_is_reused(self):
        stream = sector_stream([(0, 0)] * (PAIRS_PER_WINDOW + 10), [(0, 0)] * (2 * PAIRS_PER_WINDOW))
        result = stream.run([(SECTOR_WINDOWS, 2)])
        numbers = [(window.sector.number, window.index, window.number, window.complete) for window in result.windows]
        self.assertEqual(numbers, [(0, 0, 0, True), (0, 1, 1, False), (1, 0, 1, True), (1, 1, 2, True)])

    def test_early_start_at_window_boundary(self):
        stream = sector_stream([(0, 0)] * PAIRS_PER_WINDOW, [(0, 0)] * PAIRS_PER_WINDOW)
        result = stream.run([(SECTOR_WINDOWS, 3)])
        self.assertEqual(result.status & 1, 1)
        self.assertEqual(len(result.outputs), PAIRS_PER_WINDOW)

    def test_stray_pairs_and_run_low(self):
        stream = sector_stream([(0, 0)] * PAIRS_PER_WINDOW)
        stream.pair(stream.end + 3, 0, 0)
        result = stream.run([(SECTOR_WINDOWS, 1)])
        self.assertEqual(result.status, model.STRAY_PAIR >> 8)

        stream = sector_stream([(0, 0)] * PAIRS_PER_WINDOW)
        stream.write(CONTROL, 0)
        stream.pair(stream.end + 3, 0, 0)
        stream.pair(stream.end + 3, 0, 0, start=True)
        result = stream.run([(SECTOR_WINDOWS, 1)])
        self.assertEqual(result.status, 0)
        self.assertEqual(len(result.sectors), 1)

    def test_run_cleared_ends_at_last_complete_window(self):
        stream = sector_stream([(0, 0)] * (2 * PAIRS_PER_WINDOW + 5))
        stream.idle(3)
        stream.write(CONTROL, 0)
        result = stream.run([])
        self.assertEqual(len(result.outputs), 2 * PAIRS_PER_WINDOW)
        self.assertEqual(result.status, 0)
        last = result.outputs[-PAIRS_PER_WINDOW:]
        self.assertTrue(all(output.reference == stream.end - 1 for output in last))
        self.assertEqual(last[-1].pairs, PAIRS_PER_WINDOW - 1 + 5)

    def test_configuration_write_in_open_sector_is_refused(self):
        stream = sector_stream([(0, 0)] * 10)
        stream.write(NBR_THRESHOLD, 3)
        with self.assertRaises(model.CaseError):
            stream.run([])


class LatencyReferenceTest(unittest.TestCase):
    def test_gap_free_references(self):
        stream = sector_stream([(0, 0)] * (3 * PAIRS_PER_WINDOW))
        result = stream.run([(SECTOR_WINDOWS, 3)])
        lines = [pair.line for pair in result.sectors[0].pairs]
        for output in result.outputs:
            following = min(output.window + 1, 2)
            self.assertEqual(output.reference, lines[PAIRS_PER_WINDOW * following + PAIRS_PER_WINDOW - 1])
            self.assertEqual(output.pairs, output.reference - output.arrival)
        self.assertEqual(max(output.out_line - output.arrival for output in result.outputs), 273)
        self.assertEqual(model.latency_violations(result), [])

    def test_gap_counts_against_the_rule(self):
        stream = Stream()
        stream.place(2, [(0, 0)] * (2 * PAIRS_PER_WINDOW), gaps={100: 40})
        for line in range(stream.end + 2):
            stream.beat(line, 0, line == 0)
        result = stream.run([(SECTOR_WINDOWS, 2)])
        first = [output for output in result.outputs if output.window == 0 and output.pair == 0][0]
        self.assertEqual(first.reference - first.arrival - first.pairs, 40)
        self.assertEqual(model.latency_violations(result), [])


class NeighborTest(unittest.TestCase):
    def lead_run(self, beats_before, offset=0, marker_line=0):
        """One pair opening a sector after beats_before beats, the first one marked."""
        stream = Stream()
        values = [beat_word(index % 32, -(index % 32), 0, 0) for index in range(beats_before)]
        for index, data in enumerate(values):
            stream.beat(marker_line + index, data, index == 0)
        stream.place(marker_line + beats_before, [(0, 0)] * PAIRS_PER_WINDOW)
        result = stream.run([(SECTOR_WINDOWS, 1), (NBR_OFFSET, offset), (NBR_THRESHOLD, 1)])
        return result.sectors[0].pairs[0], result.status

    def test_lead_edges(self):
        pair, status = self.lead_run(1)
        self.assertEqual((pair.lead, pair.missing), (1, True))
        self.assertTrue(status & (model.NBR_MISSING >> 8))
        pair, _ = self.lead_run(2)
        self.assertEqual((pair.lead, pair.missing, pair.contexts), (2, False, (0, 0, 0, 0)))
        pair, _ = self.lead_run(253)
        self.assertEqual((pair.lead, pair.missing), (253, False))
        pair, _ = self.lead_run(254)
        self.assertEqual((pair.lead, pair.missing), (254, True))

    def test_offset_selects_beat(self):
        pair, _ = self.lead_run(12, offset=7)
        self.assertEqual((pair.lead, pair.missing, pair.contexts), (5, False, (1, 2, 0, 0)))
        pair, _ = self.lead_run(8, offset=7)
        self.assertEqual((pair.lead, pair.missing), (1, True))

    def test_lost_lead_stays_lost(self):
        # Beats run 1,100 ahead during a sample gap, then stop while the pairs
        # catch up. Back inside the usable window the pairs stay missing.
        stream = Stream()
        for line in range(1112):
            stream.beat(line, 0, line == 0)
        stream.place(10, [(0, 0)] * 1280, gaps={5: 1100})
        result = stream.run([(SECTOR_WINDOWS, 20)])
        pairs = result.sectors[0].pairs
        self.assertFalse(pairs[4].missing)
        later = [pair for pair in pairs if pair.lead is not None and 2 <= pair.lead <= 253]
        self.assertTrue(later and all(pair.missing for pair in later if pair.line > 1200))
        self.assertTrue(result.sectors[0].lost)

    def test_empty_queue(self):
        stream = sector_stream([(0, 0)] * PAIRS_PER_WINDOW, with_marker=False)
        result = stream.run([(SECTOR_WINDOWS, 1)])
        self.assertTrue(all(pair.missing for pair in result.sectors[0].pairs))
        self.assertEqual(result.status, (model.NBR_ERROR | model.NBR_MISSING) >> 8)

    def test_queue_overflow_and_order(self):
        stream = Stream()
        for marker in range(5):
            stream.beat(marker, beat_word(marker + 1, 0, 0, 0), True)
        for line in range(5, 300):
            stream.beat(line, 0)
        line = 10
        for _ in range(4):
            stream.place(line, [(0, 0)] * PAIRS_PER_WINDOW)
            line += PAIRS_PER_WINDOW
        result = stream.run([(SECTOR_WINDOWS, 1), (NBR_THRESHOLD, 1)])
        self.assertEqual(result.status, model.NBR_ERROR >> 8)
        self.assertEqual([sector.marker for sector in result.sectors], [0, 1, 2, 3])
        self.assertEqual([sector.pairs[0].lead for sector in result.sectors], [10, 73, 136, 199])

    def test_marker_in_opening_cycle_is_taken(self):
        # The marker is queued before the sector takes one, and its beat
        # counts only from the next cycle. With one beat a cycle every pair's
        # lead is then 0, so the pairs are missing but the sector is anchored.
        stream = Stream()
        stream.place(3, [(0, 0)] * PAIRS_PER_WINDOW)
        stream.beat(3, beat_word(1, 0, 0, 0), True)
        for line in range(4, 3 + PAIRS_PER_WINDOW):
            stream.beat(line, beat_word(1, 0, 0, 0))
        result = stream.run([(SECTOR_WINDOWS, 1), (NBR_THRESHOLD, 1)])
        sector = result.sectors[0]
        self.assertEqual(sector.marker, 0)
        self.assertEqual(result.status, model.NBR_MISSING >> 8)
        self.assertEqual([pair.lead for pair in sector.pairs[:3]], [0, 0, 0])

    def test_marker_in_opening_cycle_with_full_queue(self):
        # Four markers wait; a fifth comes with a sector's first pair. The
        # sector takes the oldest, which frees the place for the new one.
        stream = Stream()
        for marker in range(4):
            stream.beat(marker, 0, True)
        stream.place(10, [(0, 0)] * PAIRS_PER_WINDOW)
        stream.beat(10, 0, True)
        result = stream.run([(SECTOR_WINDOWS, 1)])
        self.assertEqual(result.sectors[0].marker, 0)
        self.assertFalse(result.status & (model.NBR_ERROR >> 8))

    def test_core_reset_empties_queue_and_status(self):
        stream = Stream()
        stream.beat(0, 0, True)
        stream.pair(2, 0, 0)
        stream.core_reset(4)
        stream.write(SECTOR_WINDOWS, 1)
        stream.write(CONTROL, 1)
        stream.place(stream.end + 2, [(0, 0)] * PAIRS_PER_WINDOW)
        result = stream.run([])
        self.assertTrue(all(pair.missing for pair in result.sectors[0].pairs))
        self.assertEqual(result.status, (model.NBR_ERROR | model.NBR_MISSING) >> 8)

    def test_reset_defaults(self):
        stream = Stream()
        stream.core_reset(4)
        stream.write(CONTROL, 1)
        stream.place(stream.end + 2, [(5, -7)] * (32 * PAIRS_PER_WINDOW))
        result = stream.run([(SECTOR_WINDOWS, 1), (TARGET, model.target_word(1, 1, 1)), (PREDICTOR, 9)])
        sector = result.sectors[0]
        self.assertEqual(sector.config.sector_windows, 32)
        self.assertEqual(sector.config.target, (8, 16, 8))
        self.assertEqual(sector.config.predictor, 0)
        self.assertEqual(sector.config.table, FLAT_TABLE)

    def test_beats_ignored_while_run_low(self):
        stream = Stream()
        stream.write(CONTROL, 0)
        for line in range(1, 11):
            stream.beat(line, 0, line == 1)
        stream.write(CONTROL, 1)
        for line in range(stream.end, stream.end + 3):
            stream.beat(line, 0, line == stream.end)
        stream.place(stream.end, [(0, 0)] * PAIRS_PER_WINDOW)
        result = stream.run([(SECTOR_WINDOWS, 1)])
        self.assertEqual(result.sectors[0].pairs[0].lead, 3)

        stream = Stream()
        stream.write(CONTROL, 0)
        stream.beat(1, 0, True)
        stream.write(CONTROL, 1)
        stream.place(stream.end + 2, [(0, 0)] * PAIRS_PER_WINDOW)
        result = stream.run([(SECTOR_WINDOWS, 1)])
        self.assertIsNone(result.sectors[0].marker)

    def test_status_write_one_to_clear(self):
        stream = sector_stream([(0, 0)] * PAIRS_PER_WINDOW, with_marker=False)
        stream.write(STATUS, model.NBR_MISSING)
        result = stream.run([(SECTOR_WINDOWS, 1)])
        self.assertEqual(result.status, model.NBR_ERROR >> 8)


if __name__ == "__main__":
    unittest.main()

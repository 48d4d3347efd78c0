# ============================================================================
# test_model.py  Unit tests of the bit-exact reference model
# ============================================================================

import math
import os
import random
import unittest

# Pin the linear algebra threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy

import gen_tables
import imd_model
from imd_model import (Cic, Detector, Lane, Mac, MacQueue, Nco, Sequencer, log2_code, mix,
                       nco_output, rnd, run_lane, sat, shift_round, wrap)


def figure(name, value):
    print("FIGURE {} {:.2f}".format(name, value))


def tone(amplitude, frequency_hz, count, phase=0.0):
    step = 2 * math.pi * frequency_hz / imd_model.SAMPLE_RATE_HZ
    samples = []
    for n in range(count):
        angle = step * n + phase
        samples.append((int(round(amplitude * math.cos(angle))),
                        int(round(amplitude * math.sin(angle)))))
    return samples


# ============================================================================
# Helpers
# ============================================================================

class HelperTest(unittest.TestCase):

    def test_rnd(self):
        self.assertEqual(rnd(5, 1), 3)
        self.assertEqual(rnd(-5, 1), -2)
        self.assertEqual(rnd(7, 4), 0)
        self.assertEqual(rnd(8, 4), 1)
        self.assertEqual(rnd(-8, 4), 0)
        self.assertEqual(rnd(-9, 4), -1)
        self.assertEqual(rnd(-24, 4), -1)

    def test_shift_round(self):
        self.assertEqual(shift_round(-7, 0), -7)
        self.assertEqual(shift_round(-7, 1), -3)
        self.assertEqual(shift_round(383, 8), 1)
        self.assertEqual(shift_round(384, 8), 2)

    def test_sat_and_wrap(self):
        self.assertEqual(sat(131072, 18), 131071)
        self.assertEqual(sat(-131073, 18), -131072)
        self.assertEqual(sat(-5, 18), -5)
        self.assertEqual(wrap(1 << 21, 22), -(1 << 21))
        self.assertEqual(wrap(-1, 22), -1)
        self.assertEqual(wrap(0x3FFF, 14), -1)
        self.assertEqual(wrap(0x1FFF, 14), 8191)

    def test_log2_code(self):
        self.assertEqual(log2_code(0), 0)
        self.assertEqual(log2_code(1), 0)
        self.assertEqual(log2_code(2), 8)
        self.assertEqual(log2_code(3), 12)
        self.assertEqual(log2_code(15), 31)
        self.assertEqual(log2_code(16), 32)
        self.assertEqual(log2_code(0b11010111), (7 << 3) | 0b101)
        self.assertEqual(log2_code(1 << 31), 248)
        self.assertEqual(log2_code(0x7FFFFFFF), 247)
        self.assertEqual(log2_code(0xFFFFFFFF), 255)


# ============================================================================
# NCO and mixer
# ============================================================================

class NcoTest(unittest.TestCase):

    def test_table_bounds(self):
        base_sin = numpy.array(imd_model.NCO_SIN, dtype=numpy.int64)[:, None]
        base_cos = numpy.array(imd_model.NCO_COS, dtype=numpy.int64)[:, None]
        slope_sin = numpy.array(imd_model.NCO_SIN_SLOPE, dtype=numpy.int64)[:, None]
        slope_cos = numpy.array(imd_model.NCO_COS_SLOPE, dtype=numpy.int64)[:, None]
        f = numpy.arange(4096, dtype=numpy.int64)[None, :]
        s = base_sin + ((slope_cos * f) >> 18)
        c = base_cos - ((slope_sin * f) >> 18)
        self.assertLessEqual(int(numpy.abs(s).max()), 32767)
        self.assertLessEqual(int(numpy.abs(c).max()), 32767)
        self.assertGreaterEqual(int(s.min()), 0)
        self.assertGreaterEqual(int(c.min()), 0)
        self.assertLess(max(imd_model.NCO_SIN_SLOPE + imd_model.NCO_COS_SLOPE), 1 << 14)
        self.assertEqual(imd_model.NCO_COS[0], 32760)
        self.assertEqual(imd_model.NCO_SIN[0], 0)

    def test_output_extremes(self):
        for phase in (0, 0x3FFFFFFF, 0x40000000, 0x7FFFFFFF, 0x80000000, 0xBFFFFFFF,
                      0xC0000000, 0xFFFFFFFF):
            cos, sin = nco_output(phase)
            self.assertLessEqual(abs(cos), 32767)
            self.assertLessEqual(abs(sin), 32767)
        self.assertEqual(nco_output(0), (32760, 0))
        self.assertEqual(nco_output(0x40000000), (0, 32760))
        self.assertEqual(nco_output(0x80000000), (-32760, 0))
        self.assertEqual(nco_output(0xC0000000), (0, -32760))

    def test_accuracy(self):
        generator = random.Random(1)
        worst = 0.0
        for _ in range(4000):
            phase = generator.getrandbits(32)
            cos, sin = nco_output(phase)
            angle = 2 * math.pi * phase / 2 ** 32
            worst = max(worst, abs(cos - 32760 * math.cos(angle)), abs(sin - 32760 * math.sin(angle)))
        self.assertLess(worst, 2.0)

    def test_phase_accumulator(self):
        nco = Nco([0x40000000, 0xC0000000, 3, 0])
        self.assertEqual(nco.step(0), (32760, 0))
        self.assertEqual(nco.step(0), (0, 32760))
        self.assertEqual(nco.step(1), (32760, 0))
        self.assertEqual(nco.step(1), (0, -32760))
        self.assertEqual(nco.phase, [0x80000000, 0x80000000, 0, 0])
        nco.clear()
        self.assertEqual(nco.phase, [0, 0, 0, 0])

    def test_sfdr(self):
        words = (0x0C8F5C29, 0x2B851EB9, 0x9E3779B1)
        count = 1 << 16
        window = numpy.kaiser(count, 20.0)
        worst = 1000.0
        for word in words:
            samples = numpy.empty(count, dtype=complex)
            phase = 0
            for n in range(count):
                cos, sin = nco_output(phase)
                samples[n] = complex(cos, sin)
                phase = (phase + word) & 0xFFFFFFFF
            spectrum = numpy.abs(numpy.fft.fft(samples * window))
            carrier = int(numpy.argmax(spectrum))
            guard = 24
            masked = spectrum.copy()
            for offset in range(-guard, guard + 1):
                masked[(carrier + offset) % count] = 0.0
            sfdr = 20 * math.log10(spectrum[carrier] / masked.max())
            worst = min(worst, sfdr)
        figure("nco_sfdr_db", worst)
        self.assertGreaterEqual(worst, 84.0)

    def test_mixer(self):
        generator = random.Random(2)
        for _ in range(2000):
            i = generator.randint(-8192, 8191)
            q = generator.randint(-8192, 8191)
            cos, sin = nco_output(generator.getrandbits(32))
            mixed_i, mixed_q = mix(i, q, cos, sin)
            self.assertEqual(mixed_i, rnd(i * cos + q * sin, 14))
            self.assertEqual(mixed_q, rnd(q * cos - i * sin, 14))
            self.assertEqual(sat(mixed_i, 16), mixed_i)
            self.assertEqual(sat(mixed_q, 16), mixed_q)
        self.assertEqual(mix(-8192, -8192, 32767, 32767), (-32767, 0))
        self.assertEqual(mix(4000, 0, 32760, 0), (7998, 0))


# ============================================================================
# CIC
# ============================================================================

class CicTest(unittest.TestCase):

    TRIANGLE = [0] + list(range(1, 9)) + list(range(7, 0, -1))

    def reference(self, samples):
        # outputs after inputs 7, 15, 23, ...
        outputs = []
        for n in range(7, len(samples), 8):
            total = 0.0
            for k, weight in enumerate(self.TRIANGLE):
                if n - k >= 0:
                    total += weight * samples[n - k]
            outputs.append(int(math.floor(total / 16 + 0.5)))
        return outputs

    def run_cic(self, samples_i, samples_q, band=0):
        cic = Cic()
        outputs = []
        for x_i, x_q in zip(samples_i, samples_q):
            result = cic.step(band, x_i, x_q)
            if result is not None:
                outputs.append(result)
        return outputs

    def test_impulse(self):
        impulse = [0] * 64
        impulse[3] = 1600
        outputs = self.run_cic(impulse, [-x for x in impulse])
        self.assertEqual([y for y, _ in outputs], self.reference(impulse))
        self.assertEqual([y for _, y in outputs], self.reference([-x for x in impulse]))
        # the decimated impulse response sums to 64 / 8
        self.assertEqual(sum(y for y, _ in outputs), 1600 * 8 // 16)

    def test_step(self):
        steps = [-32768] * 80
        outputs = self.run_cic(steps, [32767] * 80)
        self.assertEqual([y for y, _ in outputs], self.reference(steps))
        self.assertEqual(outputs[-1], (-32768 * 4, 131068))

    def test_random_and_band_independence(self):
        generator = random.Random(3)
        data = [generator.randint(-23170, 23170) for _ in range(800)]
        other = [generator.randint(-23170, 23170) for _ in range(800)]
        cic = Cic()
        outputs = []
        for x, y in zip(data, other):
            cic.step(2, y, -y)
            result = cic.step(1, x, x)
            if result is not None:
                outputs.append(result[0])
        self.assertEqual(outputs, self.reference(data))

    def test_clear(self):
        cic = Cic()
        for n in range(13):
            cic.step(0, 1000, 1000)
        cic.clear()
        outputs = []
        for n in range(24):
            result = cic.step(0, 1000, 0)
            if result is not None:
                outputs.append(result)
        self.assertEqual(outputs, [(rnd(28 * 1000, 4), 0), (rnd(64 * 1000, 4), 0), (4000, 0)])


# ============================================================================
# MAC engine
# ============================================================================

def fir_reference(samples, taps, shift, width):
    """Direct convolution with zeros before the start, decimated at odd inputs."""
    outputs = []
    for n in range(1, len(samples), 2):
        acc = 0
        for k, tap in enumerate(taps):
            if n - k >= 0:
                acc += tap * samples[n - k]
        outputs.append(sat(rnd(acc, shift), width))
    return outputs


class MacTest(unittest.TestCase):

    def test_coefficients(self):
        self.assertEqual(len(imd_model.HB_TAPS), 15)
        self.assertEqual(len(imd_model.CF_TAPS), 24)
        self.assertEqual(sum(imd_model.HB_TAPS), 1 << 17)
        self.assertEqual(sum(imd_model.CF_TAPS), 1 << 17)
        self.assertEqual(imd_model.HB_TAPS[7], 1 << 16)
        for k in (1, 3, 5, 9, 11, 13):
            self.assertEqual(imd_model.HB_TAPS[k], 0)
        self.assertEqual(list(imd_model.HB_NONZERO),
                         [imd_model.HB_TAPS[k] for k in (0, 2, 4, 6, 7, 8, 10, 12, 14)])
        self.assertEqual(list(imd_model.CF_TAPS), list(imd_model.CF_TAPS)[::-1])

    def test_dc_gain(self):
        mac = Mac()
        outputs = []
        for n in range(200):
            result = mac.step(3, 1000, -1000)
            if result is not None:
                outputs.append(result)
        self.assertEqual(len(outputs), 50)
        self.assertEqual(outputs[-1], (250, -250))

    def test_phases_and_fill(self):
        generator = random.Random(4)
        data_i = [generator.randint(-60000, 60000) for _ in range(400)]
        data_q = [generator.randint(-131072, 131071) for _ in range(400)]
        mac = Mac()

        # stale words in the lines must read as zero after the clear
        for n in range(50):
            mac.step(0, 99999, -99999)
        mac.clear()

        outputs = []
        schedule = []
        for n, (x_i, x_q) in enumerate(zip(data_i, data_q)):
            result = mac.step(0, x_i, x_q)
            if result is not None:
                outputs.append(result)
                schedule.append(n)
        self.assertEqual(schedule, list(range(3, 400, 4)))
        for index, data in ((0, data_i), (1, data_q)):
            half = fir_reference(data, imd_model.HB_TAPS, 17, 18)
            final = fir_reference(half, imd_model.CF_TAPS, 19, 16)
            self.assertEqual([result[index] for result in outputs], final)

    def test_band_independence(self):
        generator = random.Random(5)
        data = [generator.randint(-50000, 50000) for _ in range(120)]
        alone = Mac()
        mixed = Mac()
        expected = [alone.step(2, x, x) for x in data]
        got = []
        for x in data:
            mixed.step(0, -x, x)
            got.append(mixed.step(2, x, x))
            mixed.step(1, 7, 7)
        self.assertEqual(got, expected)

    def test_filter_figures(self):
        measured = gen_tables.figures(list(imd_model.HB_TAPS), list(imd_model.CF_TAPS))
        for name in sorted(measured):
            figure(name, measured[name])
        self.assertGreaterEqual(measured["hb_stopband_db"], 85.0)
        self.assertGreaterEqual(measured["cf_stopband_db"], 85.0)
        self.assertLessEqual(measured["chain_ripple_db"], 0.1)

    def test_tables_reproducible(self):
        generated = gen_tables.generate()
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        for relative, text in generated.items():
            with open(os.path.join(root, relative)) as handle:
                self.assertEqual(handle.read(), text, relative)


# ============================================================================
# Detector
# ============================================================================

class DetectorTest(unittest.TestCase):

    def started(self, shift=0):
        detector = Detector(shift)
        detector.frame_start()
        return detector

    def test_first_update_writes_then_adds(self):
        detector = self.started()
        detector.update(1, 5, 100, -50)
        entry = 1 * 64 + 5
        self.assertEqual(Detector.fields(detector.read_active(entry)),
                         (1, log2_code(12500), 100, -50))
        detector.update(1, 5, -30, 20)
        self.assertEqual(Detector.fields(detector.read_active(entry)),
                         (2, log2_code(12500) + log2_code(1300), 70, -30))
        self.assertEqual(detector.read_readable(entry), 0)
        self.assertFalse(detector.saturated)

    def test_entry_layout(self):
        word = Detector.pack(1023, 0x3FFFF, -1, -131072)
        self.assertEqual(word, (1023 << 54) | (0x3FFFF << 36) | (0x3FFFF << 18) | 0x20000)
        self.assertEqual(Detector.fields(word), (1023, 0x3FFFF, -1, -131072))

    def test_count_saturation(self):
        detector = self.started(shift=8)
        for n in range(1023):
            self.assertFalse(detector.update(0, 0, 100, 100))
        before = detector.read_active(0)
        self.assertEqual(Detector.fields(before)[0], 1023)
        self.assertFalse(detector.saturated)
        self.assertTrue(detector.update(0, 0, 100, 100))
        self.assertEqual(detector.read_active(0), before)
        self.assertTrue(detector.saturated)
        detector.clear_saturation()
        self.assertFalse(detector.saturated)

    def test_sum_saturation(self):
        detector = self.started()
        events = [detector.update(3, 63, 32767, -32768) for _ in range(5)]
        self.assertEqual(events, [False, False, False, False, True])
        count, logsum, isum, qsum = Detector.fields(detector.read_active(255))
        self.assertEqual((count, isum, qsum), (5, 131071, -131072))
        self.assertEqual(logsum, 5 * log2_code(32767 ** 2 + 32768 ** 2))
        self.assertTrue(detector.saturated)

    def test_shift_rounding_on_noise(self):
        generator = random.Random(6)
        for shift in (4, 8):
            values = [generator.randint(-20000, 20000) for _ in range(300)]
            noise = values + [-value for value in values]
            generator.shuffle(noise)
            detector = self.started(shift)
            for value in noise:
                detector.update(0, 1, value, -value)
            count, logsum, isum, qsum = Detector.fields(detector.read_active(1))
            truncated = sum(value >> shift for value in noise)

            # half-up rounding leaves 2^-(shift+1) per update, truncation about -0.5
            bound = 600 / 2 ** (shift + 1) + 8
            self.assertEqual(count, 600)
            self.assertLessEqual(abs(isum), bound)
            self.assertLessEqual(abs(qsum), bound)
            self.assertGreater(abs(truncated), 200)

    def test_shift_limit(self):
        detector = self.started(shift=15)
        detector.update(0, 0, 384, -384)
        self.assertEqual(Detector.fields(detector.read_active(0))[2:], (2, -1))

    def test_bank_swap_and_valid_bits(self):
        detector = self.started()
        detector.update(0, 0, 10, 10)
        detector.update(2, 7, 20, 0)
        self.assertEqual(detector.bank_sel, 1)
        detector.frame_start()
        self.assertEqual(detector.bank_sel, 0)
        self.assertEqual(Detector.fields(detector.read_readable(0)), (1, log2_code(200), 10, 10))
        self.assertEqual(Detector.fields(detector.read_readable(2 * 64 + 7)), (1, log2_code(400), 20, 0))
        self.assertEqual(detector.read_readable(1), 0)

        # frame 2 writes fresh values into the cleared bank
        detector.update(0, 0, 1, 1)
        detector.frame_start()
        self.assertEqual(Detector.fields(detector.read_readable(0)), (1, log2_code(2), 1, 1))
        self.assertEqual(detector.read_readable(2 * 64 + 7), 0)
        self.assertEqual(detector.read_active(0), 0)
        detector.update(0, 0, 5, 5)
        self.assertEqual(Detector.fields(detector.read_active(0)), (1, log2_code(50), 5, 5))
        self.assertEqual(detector.frame_count, 3)

    def test_discard_before_first_frame(self):
        detector = Detector(0)
        for n in range(5):
            detector.update(1, 3, 100, 100)
        self.assertEqual(detector.discard_count, 5)
        self.assertEqual(detector.read_active(67), 0)
        self.assertEqual(detector.read_readable(67), 0)
        detector.frame_start()
        detector.update(1, 3, 100, 100)
        self.assertEqual(detector.discard_count, 5)
        self.assertEqual(Detector.fields(detector.read_active(67))[0], 1)

    def test_discard_saturates(self):
        detector = Detector(0)
        for n in range(65540):
            detector.update(0, 0, 0, 0)
        self.assertEqual(detector.discard_count, 65535)


# ============================================================================
# Sequencer
# ============================================================================

def run_sequencer(pattern, cycles):
    """pattern(cycle) gives the valid list. Returns issued bands, drops, peak count."""
    sequencer = Sequencer()
    issued = []
    drops = []
    peak = 0
    serial = 0
    for cycle in range(cycles):
        valid = pattern(cycle)
        data = []
        for band in range(4):
            data.append(serial % 8192)
            serial += 1
        result, dropped = sequencer.step(valid, data, [-value for value in data])
        if result is not None:
            issued.append((cycle,) + result)
        drops.extend((cycle, band) for band in dropped)
        peak = max(peak, max(sequencer.counts()))
    return issued, drops, peak, sequencer


class SequencerTest(unittest.TestCase):

    def test_latency(self):
        issued, drops, peak, _ = run_sequencer(lambda cycle: [0, 0, 1, 0] if cycle == 0 else [0] * 4, 6)
        self.assertEqual(issued, [(2, 2, 2, -2)])

    def test_round_robin(self):
        issued, drops, peak, _ = run_sequencer(lambda cycle: [1] * 4 if cycle < 2 else [0] * 4, 12)
        self.assertEqual([band for _, band, _, _ in issued], [0, 1, 2, 3, 0, 1, 2, 3])
        self.assertEqual([cycle for cycle, _, _, _ in issued], list(range(2, 10)))
        issued, drops, peak, _ = run_sequencer(lambda cycle: [0, 1, 0, 1] if cycle < 3 else [0] * 4, 12)
        self.assertEqual([band for _, band, _, _ in issued], [1, 3, 1, 3, 1, 3])

    def test_order_within_band(self):
        issued, drops, peak, _ = run_sequencer(lambda cycle: [1, 0, 0, 0] if cycle < 6 else [0] * 4, 12)
        values = [i for _, _, i, _ in issued]
        self.assertEqual(values, [0, 4, 8, 12, 16, 20])

    def test_burst_limit_in_step(self):
        def burst(cycle):
            return [1] * 4 if cycle % 64 < 8 else [0] * 4
        issued, drops, peak, _ = run_sequencer(burst, 64 * 10)
        self.assertEqual(drops, [])
        self.assertEqual(len(issued), 320)
        self.assertLessEqual(peak, 8)

    def test_burst_limit_random(self):
        generator = random.Random(7)
        history = [[] for _ in range(4)]

        def pattern(cycle):
            valid = []
            for band in range(4):
                recent = [t for t in history[band] if t > cycle - 64]
                history[band] = recent
                wanted = generator.random() < 0.5
                if wanted and len(recent) < 8:
                    recent.append(cycle)
                    valid.append(1)
                else:
                    valid.append(0)
            return valid
        issued, drops, peak, _ = run_sequencer(pattern, 6000)
        self.assertEqual(drops, [])
        self.assertGreater(len(issued), 2500)

    def test_overflow_drops(self):
        issued, drops, peak, sequencer = run_sequencer(lambda cycle: [1] * 4 if cycle < 12 else [0] * 4, 80)
        self.assertEqual(drops, [(11, 1), (11, 2), (11, 3), (12, 0), (12, 2), (12, 3)])
        self.assertEqual(len(issued), 48 - 6)
        self.assertEqual(sequencer.overflow, [True, True, True, True])
        issued, drops, peak, sequencer = run_sequencer(lambda cycle: [1] * 4 if cycle < 10 else [0] * 4, 80)
        self.assertEqual(drops, [])
        self.assertEqual(peak, 8)


# ============================================================================
# MAC queue and engine schedule
# ============================================================================

def busy_cycles(queue, band):
    """Cycles from one arrival at an idle engine until it is idle again."""
    cycles = 0
    queue.step((band, 1000, -1000))
    while not queue.idle():
        queue.step(None)
        cycles += 1
    return cycles


class MacQueueTest(unittest.TestCase):

    def test_entry_lengths(self):
        # Two cycles from the arrival to the first step, then 1 step, 10 steps
        # and a result write 8 cycles after the last, 1 step, 34 steps
        queue = MacQueue(Mac())
        lengths = [busy_cycles(queue, 2) for _ in range(8)]
        self.assertEqual(lengths, [3, 20, 3, 36] * 2)
        self.assertEqual(queue.mac.n_h[2], 8)
        self.assertEqual(queue.mac.n_c[2], 4)
        self.assertEqual(queue.dropped, 0)

    def test_contract_bursts_never_fill(self):
        # Four bands in step at 8 samples in 64 cycles give four CIC outputs
        # in four cycles every 64, and the queue holds at most 7 of them
        generator = random.Random(11)
        queue = MacQueue(Mac())
        peak = 0
        for cycle in range(64 * 400):
            arrival = None
            if cycle % 64 < 4:
                arrival = (cycle % 4, generator.randint(-9000, 9000), generator.randint(-9000, 9000))
            dropped, _ = queue.step(arrival)
            self.assertFalse(dropped)
            peak = max(peak, len(queue.queue))
        self.assertEqual(peak, 7)

    def test_same_results_as_per_sample(self):
        generator = random.Random(12)
        freq = [generator.getrandbits(32) for _ in range(4)]
        by_cycle = Lane(freq)
        by_sample = Lane(freq)
        got = []
        expected = []
        for cycle in range(40000):
            issued = None
            if cycle % 9 == 0:
                issued = (generator.randrange(4), generator.randint(-8192, 8191), generator.randint(-8192, 8191))
                expected.extend(by_sample.process(*issued))
            dropped, outputs = by_cycle.cycle(issued)
            self.assertFalse(dropped)
            got.extend(outputs)
        self.assertEqual(got, expected)
        self.assertGreater(len(got), 100)

    def test_overload_drops_at_full_queue(self):
        # One CIC output every 8 cycles, round robin, against about 12
        # engine cycles an output
        generator = random.Random(13)
        queue = MacQueue(Mac())
        reference = Mac()
        got = []
        expected = []
        drops = 0
        drops_while_taken = 0
        for cycle in range(8 * 4000):
            arrival = None
            if cycle % 8 == 0:
                arrival = ((cycle // 8) % 4, generator.randint(-9000, 9000), generator.randint(-9000, 9000))
            full = len(queue.queue) == imd_model.QUEUE_DEPTH
            dropped, outputs = queue.step(arrival)
            self.assertEqual(dropped, arrival is not None and full)
            if outputs is not None:
                got.append(outputs)
            if dropped:
                drops += 1
                drops_while_taken += 1 if len(queue.queue) < imd_model.QUEUE_DEPTH else 0
            elif arrival is not None:
                filtered = reference.step(*arrival)
                if filtered is not None:
                    expected.append((arrival[0],) + filtered)
        while not queue.idle():
            _, outputs = queue.step(None)
            if outputs is not None:
                got.append(outputs)
        self.assertEqual(got, expected)
        self.assertGreater(drops_while_taken, 0)

        # Four outputs of a band take 47 engine cycles (1, 10 and the result
        # write, 1, 34), whichever outputs were dropped, and the queue and the
        # entry register hold 17 more at the end
        accepted = 4000 - drops
        self.assertAlmostEqual(accepted, 8 * 4000 * 4 / 47 + 17, delta=4)
        self.assertEqual(queue.dropped, drops)


# ============================================================================
# Lane, end to end
# ============================================================================

class LaneTest(unittest.TestCase):

    def test_tone_at_im_frequency(self):
        # IM3 of tones at 10 and 14 MHz lies at 6 MHz (lower) and 18 MHz (upper)
        lower = 2 * 10e6 - 14e6
        upper = 2 * 14e6 - 10e6
        amplitude = 4000
        count = 32 * 1200
        samples = [tone(amplitude, lower, count), tone(amplitude, upper + 300e3, count, 1.0), [], []]
        freq = [imd_model.freq_word(lower), imd_model.freq_word(upper), 0, 0]
        lane, outputs = run_lane(samples, freq, shift=8, updates_per_bin=100)
        self.assertEqual(len(outputs[0]), 1200)
        self.assertEqual(len(outputs[1]), 1200)

        # settled output at the centre of the passband
        level = 2 * amplitude * 32760 / 32768
        settled = outputs[0][100:]
        for fi, fq in settled:
            self.assertLessEqual(abs(math.hypot(fi, fq) - level), 4)
        expected = log2_code(int(level * level))

        detector = lane.detector
        for bin in range(2, 12):
            count, logsum, isum, qsum = Detector.fields(detector.read_active(bin))
            self.assertEqual(count, 100)
            self.assertLessEqual(abs(logsum - 100 * expected), 100)
            self.assertLessEqual(abs(isum - 100 * level / 256), 60)
            self.assertLessEqual(abs(qsum), 60)

        # offset tone rotates the coherent sums but keeps its power
        offset_power = [fi * fi + fq * fq for fi, fq in outputs[1][100:]]
        gain_db = 10 * math.log10(sum(offset_power) / len(offset_power) / level ** 2)
        self.assertLess(abs(gain_db), 0.1)
        self.assertEqual(detector.read_active(2 * 64 + 5), 0)

    def test_alias_rejected(self):
        centre = 20e6
        amplitude = 6000
        count = 32 * 400
        offset = 3.84e6 - 0.5e6
        samples = [tone(amplitude, centre + offset, count), [], [], []]
        lane, outputs = run_lane(samples, [imd_model.freq_word(centre), 0, 0, 0])
        level = 2 * amplitude
        peak = max(math.hypot(fi, fq) for fi, fq in outputs[0][50:])
        self.assertLess(20 * math.log10(max(peak, 0.5) / level), -80)

    def test_matches_parts(self):
        generator = random.Random(8)
        freq = [generator.getrandbits(32) for _ in range(4)]
        lane = Lane(freq)
        nco = Nco(freq)
        cic = Cic()
        mac = Mac()
        got = []
        expected = []
        for n in range(3000):
            band = generator.randrange(4)
            i = generator.randint(-8192, 8191)
            q = generator.randint(-8192, 8191)
            got.extend(lane.process(band, i, q))
            cos, sin = nco.step(band)
            decimated = cic.step(band, *mix(i, q, cos, sin))
            if decimated is not None:
                filtered = mac.step(band, *decimated)
                if filtered is not None:
                    expected.append((band,) + filtered)
        self.assertEqual(got, expected)
        self.assertGreater(len(got), 80)

    def test_clear_restarts(self):
        samples = tone(3000, 7e6, 640)
        lane = Lane([imd_model.freq_word(7e6), 0, 0, 0])
        first = []
        for i, q in samples:
            first.extend(lane.process(0, i, q))
        lane.clear()
        second = []
        for i, q in samples:
            second.extend(lane.process(0, i, q))
        self.assertEqual(first, second)
        self.assertEqual(len(first), 20)


if __name__ == "__main__":
    unittest.main()

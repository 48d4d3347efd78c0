#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Stimulus and expected files for the testbench
# ============================================================================
"""Writes tests/cases/ for tb/imd_tb.sv from the reference model.

Each run of the testbench follows a fixed schedule of sample segments, bin
strobes taken while the lanes are idle, register writes and check points.
The functions below repeat that schedule on the model and record what each
check point must read back.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from imd_model import (Detector, Lane, Sequencer, freq_word, SAMPLE_RATE_HZ)  # noqa: E402

# ============================================================================
# Sizes shared with the testbench
# ============================================================================

NUM_LANES      = 3
NUM_BANDS      = 4
TABLE_LEN      = 16384
UPDATE_SLOTS   = 1024
GROUP_SIZE     = 64
SWAP_GROUPS    = 98
ID_WORD        = 0x494D4400 | NUM_LANES

WORK_SAMPLES   = 20480
HALF           = 128
SEGMENT        = 128
DISCARD_SAMPLES  = 96
SATURATE_SAMPLES = 2560
CLOSE_PROBES   = 9
CLOSE_GROUPS   = 12
CLOSE_BIN      = 5
DISABLE_TRIALS = 20
FULL_UPDATES   = 1030
FULL_MASK      = 0b1001
DRAIN          = 800
OVERLOAD_CYCLES = 2048

A_ID           = 0x0000
A_LANE_EN      = 0x0004
A_FRAME_COUNT  = 0x0008
A_STATUS       = 0x000C
A_DISCARD      = 0x0010
A_SHIFT        = 0x0100
A_FREQ         = 0x0110
STATUS_MASK    = 0x0007070F

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

# ============================================================================
# Stimulus: IM tones of each lane plus noise, band 3 noise only
# ============================================================================

SHIFTS = [8, 6, 7]

# Runs with a few updates a bin keep every LSB of the sums
SHORT_SHIFTS = [0, 0, 0]

AMPLITUDES = [1500.0, 1000.0, 700.0]
TONE_NOISE = 200.0
NOISE_ONLY = 300.0


def im_frequency(lane, band):
    """Lower IM product on even bands, upper on odd, of a tone pair (5 + band) MHz apart."""
    spacing = (5 + band) * 1.0e6
    order = 2 * lane + 3
    sign = -1.0 if band % 2 == 0 else 1.0
    return sign * order / 2.0 * spacing


FREQS = [[freq_word(im_frequency(lane, band)) for band in range(NUM_BANDS)]
         for lane in range(NUM_LANES)]


def make_stimulus():
    generator = random.Random(20260)
    table = [[] for _ in range(NUM_BANDS)]
    for band in range(NUM_BANDS):
        tones = []
        if band < 3:
            for lane in range(NUM_LANES):
                offset = 500.0 * (band + 1)
                frequency = im_frequency(lane, band) + offset
                phase = generator.uniform(0.0, 2.0 * math.pi)
                tones.append((AMPLITUDES[lane], frequency, phase))
            sigma = TONE_NOISE
        else:
            sigma = NOISE_ONLY
        for k in range(TABLE_LEN):
            i = generator.gauss(0.0, sigma)
            q = generator.gauss(0.0, sigma)
            for amplitude, frequency, phase in tones:
                angle = 2.0 * math.pi * frequency * k / SAMPLE_RATE_HZ + phase
                i += amplitude * math.cos(angle)
                q += amplitude * math.sin(angle)
            i = max(-8191, min(8191, int(round(i))))
            q = max(-8191, min(8191, int(round(q))))
            table[band].append((i, q))
    return table


STIMULUS = make_stimulus()

# ============================================================================
# Model of the bench schedule
# ============================================================================


class Bench:
    def __init__(self, shifts=SHIFTS):
        self.shifts = shifts
        self.saturations = 0
        self.records = []
        self.pointer = [0] * NUM_BANDS
        self.fifo_flags = 0
        self.core_reset()

    # Core reset clears every register, lane and bank
    def core_reset(self):
        self.lanes = [Lane([0] * NUM_BANDS, 0) for _ in range(NUM_LANES)]
        self.detectors = [Detector(0) for _ in range(NUM_LANES)]
        self.lane_en = 0
        self.lane_on = [False] * NUM_LANES
        self.frame_seen = False
        self.frame_count = 0
        self.bin = 0
        self.fifo_flags = 0
        self.saturate_flags = 0
        self.queue_flags = 0
        self.shift = [0] * NUM_LANES
        self.freq = [[0] * NUM_BANDS for _ in range(NUM_LANES)]

    def apply_enables(self):
        for lane in range(NUM_LANES):
            enable = bool((self.lane_en >> lane) & 1)
            if enable and not self.lane_on[lane]:
                self.lanes[lane].clear()
            self.lane_on[lane] = enable

    def write_lane_en(self, value):
        self.lane_en = value & ((1 << NUM_LANES) - 1)
        if not self.frame_seen:
            self.apply_enables()

    def write_shift(self, lane, value):
        self.shift[lane] = value & 0xF
        self.detectors[lane].shift = value & 0xF

    def configure(self, lane_en):
        for lane in range(NUM_LANES):
            for band in range(NUM_BANDS):
                self.lanes[lane].set_freq(band, FREQS[lane][band])
                self.freq[lane][band] = FREQS[lane][band]
            self.write_shift(lane, self.shifts[lane])
        self.write_lane_en(lane_en)

    def strobe(self, bin):
        if bin == 0:
            for detector in self.detectors:
                detector.frame_start()
            self.frame_seen = True
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            self.apply_enables()
        self.bin = bin

    def write_status(self, value):
        self.fifo_flags &= ~value & 0xF
        self.saturate_flags &= ~(value >> 8) & ((1 << NUM_LANES) - 1)
        self.queue_flags &= ~(value >> 16) & ((1 << NUM_LANES) - 1)

    # Samples
    def next_sample(self, band):
        sample = STIMULUS[band][self.pointer[band] % TABLE_LEN]
        self.pointer[band] += 1
        return sample

    def update(self, lane, produced, outputs=None):
        for out_band, fi, fq in produced:
            if outputs is not None:
                outputs[lane][out_band].append((fi, fq))
            if self.detectors[lane].update(out_band, self.bin, fi, fq):
                self.saturate_flags |= 1 << lane
                self.saturations += 1

    def process(self, band, i, q, outputs=None):
        for lane in range(NUM_LANES):
            if self.lane_on[lane]:
                self.update(lane, self.lanes[lane].process(band, i, q), outputs)

    # One core cycle of every enabled lane, with its MAC queue
    def cycle(self, issued):
        drops = [0] * NUM_LANES
        for lane in range(NUM_LANES):
            if self.lane_on[lane]:
                dropped, produced = self.lanes[lane].cycle(issued)
                if dropped:
                    drops[lane] = 1
                    self.queue_flags |= 1 << lane
                self.update(lane, produced)
        return drops

    def lanes_idle(self):
        return all(lane.queue.idle() for lane in self.lanes)

    def feed(self, count, mask=0xF, outputs=None):
        for band in range(NUM_BANDS):
            if (mask >> band) & 1:
                for _ in range(count):
                    i, q = self.next_sample(band)
                    self.process(band, i, q, outputs)

    def skip(self, count, mask=0xF):
        for band in range(NUM_BANDS):
            if (mask >> band) & 1:
                self.pointer[band] += count

    # Valid patterns, one line per core cycle, then the drain of the bench.
    # The lanes run cycle by cycle, so that queue overflows are modelled.
    def pattern(self, lines, queue_drops=None):
        sequencer = Sequencer()
        cycles = 0
        for valid in list(lines) + [0] * DRAIN:
            flags = [(valid >> band) & 1 for band in range(NUM_BANDS)]
            samples_i = [0] * NUM_BANDS
            samples_q = [0] * NUM_BANDS
            for band in range(NUM_BANDS):
                if flags[band]:
                    samples_i[band], samples_q[band] = self.next_sample(band)
            issued, drops = sequencer.step(flags, samples_i, samples_q)
            for band in drops:
                self.fifo_flags |= 1 << band
            dropped = self.cycle(issued)
            if queue_drops is None:
                assert not any(dropped), "CIC output dropped at the MAC queue"
            else:
                for lane in range(NUM_LANES):
                    queue_drops[lane] += dropped[lane]
            cycles += 1
            if cycles > len(lines) and self.lanes_idle() and not any(sequencer.counts()):
                break
        assert self.lanes_idle() and not any(sequencer.counts()), "lanes still busy at the end of the drain"
        return sum(sequencer.dropped)

    # Check point records
    def entry(self, lane, entry):
        value = self.detectors[lane].read_readable(entry)
        self.records.append((1 << 92) | (lane << 88) | (entry << 80) | value)

    def entries(self, bins, lanes=range(NUM_LANES)):
        for lane in lanes:
            for band in range(NUM_BANDS):
                for bin in bins:
                    self.entry(lane, band * 64 + bin)

    def register(self, address, value, mask=0xFFFFFFFF):
        self.records.append((3 << 92) | (address << 64) | (mask << 32) | (value & mask))

    def status(self):
        value = self.fifo_flags | (self.saturate_flags << 8) | (self.queue_flags << 16)
        self.register(A_STATUS, value, STATUS_MASK)

    def registers_reset(self):
        self.register(A_ID, ID_WORD)
        self.register(A_LANE_EN, 0)
        self.register(A_FRAME_COUNT, 0, 0xFFFF)
        self.status()
        for lane in range(NUM_LANES):
            self.register(A_DISCARD + 4 * lane, 0, 0xFFFF)
            self.register(A_SHIFT + 0x40 * lane, 0)
            for band in range(NUM_BANDS):
                self.register(A_FREQ + 0x40 * lane + 4 * band, 0)

    def barrier(self):
        self.records.append(2 << 92)


def write_hex(name, words, digits):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_records(name, bench):
    assert bench.shifts != SHORT_SHIFTS or bench.saturations == 0, name
    write_hex(name + "_expect.hex", bench.records, 24)


# ============================================================================
# Runs
# ============================================================================

def single_update(shift, band, fi, fq):
    detector = Detector(shift)
    detector.frame_start()
    detector.update(band, 1, fi, fq)
    detector.frame_start()
    return Detector.fields(detector.read_readable(band * 64 + 1))


def case_workload():
    bench = Bench()
    bench.configure(0b111)
    bench.strobe(0)
    outputs = [[[] for _ in range(NUM_BANDS)] for _ in range(NUM_LANES)]
    bench.feed(WORK_SAMPLES, 0xF, outputs)
    bench.strobe(0)

    words = []
    for lane in range(NUM_LANES):
        for band in range(NUM_BANDS):
            updates = outputs[lane][band]
            assert len(updates) < UPDATE_SLOTS
            slot = [len(updates)]
            log_total = i_total = q_total = 0
            for fi, fq in updates:
                count, log, isum, qsum = single_update(SHIFTS[lane], band, fi, fq)
                assert count == 1 and -32768 <= isum < 32768 and -32768 <= qsum < 32768
                slot.append((log << 32) | ((isum & 0xFFFF) << 16) | (qsum & 0xFFFF))
                log_total += log
                i_total += isum
                q_total += qsum

            # The window never saturates, so bins can be split by their counts
            assert abs(i_total) < 1 << 17 and abs(q_total) < 1 << 17 and log_total < 1 << 18
            count, log, isum, qsum = Detector.fields(bench.detectors[lane].read_readable(band * 64))
            assert (count, log, isum, qsum) == (len(updates), log_total, i_total, q_total)
            if band == 3:
                bound = 8 + len(updates) // 8
                assert abs(i_total) <= bound and abs(q_total) <= bound, (i_total, q_total)
                print(f"workload lane {lane}: noise band sums {i_total} {q_total} over {len(updates)} updates")
            slot += [0] * (UPDATE_SLOTS - len(slot))
            words += slot
    write_hex("workload_updates.hex", words, 10)

    bench.register(A_FRAME_COUNT, 2, 0xFFFF)
    for lane in range(NUM_LANES):
        bench.register(A_DISCARD + 4 * lane, 0, 0xFFFF)
    bench.status()
    bench.barrier()
    assert bench.saturate_flags == 0
    write_records("workload", bench)


def burst_lines():
    # A lone band 3 sample first leaves the round-robin pointer at band 3
    prefix = [0x8, 0, 0, 0, 0]
    limit = prefix + ([0xF] * 8 + [0] * 56) * 16
    violation = prefix + [0xF] * 12 + [0] * 52 + ([0xF] * 8 + [0] * 56) * 8
    return limit, violation


# Band 0 at 8 samples in 64 cycles, its halfband entry followed by the CIC
# outputs of bands 1 and 2, delta and delta + 1 cycles later. Each delta has
# two trials, the second with one more CIC output of bands 1 and 2 ahead,
# so that over two deltas every parity of band 0's compensation count meets
# every parity of the other bands' halfband counts. A prefix first brings
# every band to a CIC boundary and band 0 to an even halfband count. In-step
# bursts of bands with unequal counts follow.
PHASE_PREFIX = 200
PHASE_TRIALS = 28


def phase_lines(lane):
    prefix = [0] * PHASE_PREFIX
    for band in range(3):
        count = (8 - lane.cic.phase[band]) % 8
        outputs = 1 if count else 0
        if band == 0 and (lane.mac.n_h[0] + outputs) % 2:
            count += 8
        for k in range(count):
            prefix[8 * k + band] |= 1 << band
    lines = prefix
    for delta in range(PHASE_TRIALS):
        for extra in (False, True):
            trial = [0] * (230 + delta)
            for k in range(16):
                trial[8 * k] |= 0x1
            for k in range(8):
                trial[120 + delta - 8 * k] |= 0x2
                trial[121 + delta - 8 * k] |= 0x4
                if extra:
                    trial[8 * k] |= 0x2
                    trial[1 + 8 * k] |= 0x4
            lines += trial
    lines += ([0xF] * 8 + [0] * 56) * 16
    return lines


def case_burst():
    limit, violation = burst_lines()
    bench = Bench(SHORT_SHIFTS)
    bench.configure(0b111)
    bench.strobe(0)
    dropped = bench.pattern(limit)
    assert dropped == 0
    bench.register(A_STATUS, 0, 0x0007000F)
    bench.barrier()
    bench.strobe(1)
    dropped = bench.pattern(violation)
    assert dropped > 0 and bench.fifo_flags == 0xF
    print(f"burst: the violation drops {dropped} samples")
    bench.strobe(0)
    bench.entries([0, 1])
    bench.status()
    bench.barrier()
    bench.write_status(0xF)
    bench.status()
    bench.barrier()

    phase = phase_lines(bench.lanes[0])
    write_hex("burst_pattern.hex", limit + violation + phase, 1)
    dropped = bench.pattern(phase)
    assert dropped == 0
    bench.strobe(0)
    bench.entries([0])
    bench.status()
    bench.barrier()
    write_records("burst", bench)
    return len(limit), len(violation), len(phase)


def case_swap():
    bench = Bench(SHORT_SHIFTS)
    bench.configure(0b111)
    bench.strobe(0)
    words = []
    for group in range(SWAP_GROUPS):
        outputs = [[[] for _ in range(NUM_BANDS)] for _ in range(NUM_LANES)]
        bench.feed(GROUP_SIZE, 0x1, outputs)
        for lane in range(NUM_LANES):
            updates = outputs[lane][0]
            assert len(updates) == 2
            for chosen in ([0, 1], [0], [1]):
                detector = Detector(bench.shifts[lane])
                detector.frame_start()
                for index in chosen:
                    detector.update(0, 1, *updates[index])
                detector.frame_start()
                words.append(detector.read_readable(1))
    write_hex("swap_groups.hex", words, 16)


def case_lane_enable():
    bench = Bench(SHORT_SHIFTS)
    bench.configure(0b111)
    bench.strobe(0)

    # Frame 1
    bench.feed(HALF)
    bench.write_lane_en(0b101)
    bench.strobe(1)
    bench.feed(HALF)
    bench.strobe(0)
    bench.entries([0, 1])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.barrier()

    # Frame 2
    bench.feed(HALF)
    bench.strobe(1)
    bench.feed(HALF)
    bench.strobe(0)
    bench.entries([0, 1])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.barrier()

    # Frame 3
    bench.feed(HALF)
    bench.write_lane_en(0b111)
    bench.strobe(1)
    bench.feed(HALF)
    bench.strobe(0)
    bench.entries([0, 1])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.barrier()

    # Frame 4
    bench.feed(HALF)
    bench.strobe(1)
    bench.feed(HALF)
    bench.strobe(0)
    bench.entries([0, 1])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.barrier()
    write_records("lane_enable", bench)


def case_registers():
    bench = Bench()
    bench.registers_reset()
    bench.barrier()

    # After the read and write checks LANE_EN is 0 and read-only writes had no effect
    bench.register(A_ID, ID_WORD)
    bench.register(A_LANE_EN, 0)
    bench.register(A_FRAME_COUNT, 0, 0xFFFF)
    bench.register(A_DISCARD, 0, 0xFFFF)
    bench.register(A_DISCARD + 8, 0, 0xFFFF)
    bench.status()
    bench.barrier()

    bench.configure(0b111)
    bench.feed(DISCARD_SAMPLES)
    for lane in range(NUM_LANES):
        count = bench.detectors[lane].discard_count
        assert count == DISCARD_SAMPLES // 32 * NUM_BANDS
        bench.register(A_DISCARD + 4 * lane, count, 0xFFFF)
    bench.register(A_FRAME_COUNT, 0, 0xFFFF)
    bench.barrier()
    bench.strobe(0)
    bench.strobe(0)
    bench.entries([0])
    bench.register(A_FRAME_COUNT, 2, 0xFFFF)
    bench.barrier()

    bench.write_shift(0, 0)
    bench.write_shift(1, 0)
    bench.write_shift(2, 0xC)
    bench.feed(SATURATE_SAMPLES)
    bench.strobe(0)
    bench.entries([0])
    assert bench.saturate_flags == 0b011, bench.saturate_flags
    bench.status()
    bench.barrier()

    bench.write_status(0x100)
    bench.status()
    bench.barrier()
    bench.status()
    bench.barrier()
    bench.write_status(0xFFFFFFFF)
    bench.status()
    bench.barrier()

    bench.write_shift(2, SHIFTS[2])
    violation = [0x8, 0, 0, 0, 0] + [0xF] * 16
    write_hex("registers_pattern.hex", violation, 1)
    bench.pattern(violation)
    assert bench.fifo_flags == 0xF
    bench.status()
    bench.barrier()
    for value in (0x1, 0x6, 0x8):
        bench.write_status(value)
        bench.status()
        bench.barrier()
    write_records("registers", bench)
    return len(violation)


def case_resets():
    bench = Bench(SHORT_SHIFTS)
    bench.registers_reset()
    bench.barrier()

    bench.configure(0b111)
    bench.strobe(0)
    bench.feed(SEGMENT)
    bench.strobe(0)
    bench.entries([0])
    bench.barrier()

    # Ring reset alone leaves the core running
    bench.feed(SEGMENT)
    bench.strobe(0)
    bench.entries([0])
    bench.barrier()

    # Core reset alone, in mid-traffic
    bench.skip(SEGMENT)
    bench.core_reset()
    bench.register(A_LANE_EN, 0)
    bench.register(A_FREQ, 0)
    bench.register(A_SHIFT, 0)
    bench.register(A_FRAME_COUNT, 0, 0xFFFF)
    bench.status()
    for lane in range(NUM_LANES):
        bench.register(A_DISCARD + 4 * lane, 0, 0xFFFF)
    bench.entries([0])
    bench.barrier()

    bench.configure(0b111)
    bench.feed(SEGMENT // 2)
    for lane in range(NUM_LANES):
        bench.register(A_DISCARD + 4 * lane, bench.detectors[lane].discard_count, 0xFFFF)
    bench.register(A_FRAME_COUNT, 0, 0xFFFF)
    bench.barrier()
    bench.strobe(0)
    bench.feed(SEGMENT)
    bench.strobe(0)
    bench.entries([0])
    bench.register(A_FRAME_COUNT, 2, 0xFFFF)
    bench.barrier()

    # Core reset of 16 cycles with lane 2 gated
    bench.write_lane_en(0b011)
    bench.strobe(0)
    bench.skip(SEGMENT)
    bench.core_reset()
    bench.configure(0b111)
    bench.strobe(0)
    bench.feed(SEGMENT)
    bench.strobe(0)
    bench.entries([0, 1])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.barrier()

    # Both resets together
    bench.skip(SEGMENT)
    bench.core_reset()
    bench.register(A_LANE_EN, 0)
    bench.register(A_FRAME_COUNT, 0, 0xFFFF)
    bench.status()
    bench.barrier()
    bench.configure(0b111)
    bench.strobe(0)
    bench.feed(SEGMENT)
    bench.strobe(0)
    bench.entries([0])
    bench.barrier()
    write_records("resets", bench)


# Frame starts closer than the strobe spacing allows, each group's second
# update against the two frame starts in the three possible orders
def close_outcome(shift, first, second, order):
    detector = Detector(shift)
    detector.frame_start()
    detector.update(0, CLOSE_BIN, *first)
    if order == 0:
        detector.update(0, CLOSE_BIN, *second)
    detector.frame_start()
    if order == 1:
        detector.update(0, 0, *second)
    detector.frame_start()
    if order == 2:
        detector.update(0, 0, *second)
    words = [detector.read_readable(CLOSE_BIN), detector.read_readable(0)]
    detector.frame_start()
    words += [detector.read_readable(CLOSE_BIN), detector.read_readable(0)]
    return words


def case_close_frames():
    bench = Bench(SHORT_SHIFTS)
    bench.configure(0b111)
    bench.strobe(0)
    words = []

    # Probe groups, classified as in the swap run
    for group in range(CLOSE_PROBES):
        outputs = [[[] for _ in range(NUM_BANDS)] for _ in range(NUM_LANES)]
        bench.feed(GROUP_SIZE, 0x1, outputs)
        bench.strobe(0)
        for lane in range(NUM_LANES):
            updates = outputs[lane][0]
            assert len(updates) == 2
            for chosen in ([0, 1], [0], [1]):
                detector = Detector(bench.shifts[lane])
                detector.frame_start()
                for index in chosen:
                    detector.update(0, 1, *updates[index])
                detector.frame_start()
                words.append(detector.read_readable(1))

    # Close frame-start groups
    for group in range(CLOSE_GROUPS):
        outputs = [[[] for _ in range(NUM_BANDS)] for _ in range(NUM_LANES)]
        bench.feed(GROUP_SIZE, 0x1, outputs)
        for _ in range(3):
            bench.strobe(0)
        for lane in range(NUM_LANES):
            first, second = outputs[lane][0]
            for order in range(3):
                result = close_outcome(bench.shifts[lane], first, second, order)
                assert result[0] == 0 and result[2] == 0
                words += result

    # Lanes disabled by a frame start around the group's last output, then
    # enabled again by the next, with no samples after
    for trial in range(DISABLE_TRIALS):
        bench.write_lane_en(0)
        outputs = [[[] for _ in range(NUM_BANDS)] for _ in range(NUM_LANES)]
        bench.feed(GROUP_SIZE, 0x1, outputs)
        bench.strobe(0)
        bench.write_lane_en(0b111)
        bench.strobe(0)
        bench.strobe(0)
        for lane in range(NUM_LANES):
            first, second = outputs[lane][0]
            for chosen in ([first, second], [first], [second]):
                detector = Detector(bench.shifts[lane])
                detector.frame_start()
                for update in chosen:
                    detector.update(0, 1, *update)
                detector.frame_start()
                words.append(detector.read_readable(1))
    write_hex("close_frames_groups.hex", words, 16)

    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.status()
    bench.barrier()
    write_records("close_frames", bench)


# A bin filled past 1023 updates, after a sweep of one FIFO overflow event
# across a write of one to its STATUS bit
def overflow_once():
    lines = [0x8, 0, 0, 0, 0] + [0x3] * 14 + [0x1] * 2
    sequencer = Sequencer()
    events = []
    for cycle, valid in enumerate(lines + [0] * 40):
        flags = [(valid >> band) & 1 for band in range(NUM_BANDS)]
        _, drops = sequencer.step(flags, [0] * NUM_BANDS, [0] * NUM_BANDS)
        events += [(cycle, band) for band in drops]
    assert events == [(len(lines), 0)], events
    return lines


def case_full_bin():
    write_hex("full_bin_pattern.hex", overflow_once(), 1)
    bench = Bench()

    # Core reset in scan mode, after a configuration
    bench.configure(0b111)
    bench.core_reset()
    bench.registers_reset()
    bench.barrier()

    bench.configure(0b111)
    bench.strobe(0)
    bench.feed(FULL_UPDATES * 32, FULL_MASK)
    bench.strobe(1)
    bench.feed(GROUP_SIZE, FULL_MASK)
    bench.strobe(0)
    for lane in range(NUM_LANES):
        detector = bench.detectors[lane]
        for band in range(NUM_BANDS):
            count = Detector.fields(detector.read_readable(band * 64))[0]
            assert count == (1023 if (FULL_MASK >> band) & 1 else 0), count
        assert detector.saturate_events >= FULL_UPDATES - 1023
    assert bench.saturate_flags == 0b111
    bench.entries([0, 1])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.status()
    bench.barrier()
    bench.write_status(0x700)
    bench.status()
    bench.barrier()
    write_records("full_bin", bench)


# Every band valid in every cycle for a whole frame: the band FIFOs and the
# MAC queues overflow. The queue flags are cleared lane by lane, and the next
# frame, within the contract, must equal the model again.
def overload_lines():
    return [0x8, 0, 0, 0, 0] + [0xF] * OVERLOAD_CYCLES


def case_overload():
    bench = Bench(SHORT_SHIFTS)
    bench.configure(0b111)
    bench.strobe(0)

    lines = overload_lines()
    write_hex("overload_pattern.hex", lines, 1)
    queue_drops = [0] * NUM_LANES
    fifo_drops = bench.pattern(lines, queue_drops)
    assert bench.fifo_flags == 0xF and bench.queue_flags == 0b111
    assert len(set(queue_drops)) == 1 and queue_drops[0] > 0, queue_drops
    print(f"overload: {fifo_drops} samples dropped at the band FIFOs, {queue_drops[0]} CIC outputs at each MAC queue")
    bench.strobe(0)
    bench.entries([0])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.status()
    bench.barrier()

    for value in (0x10000, 0x60000, 0xF):
        bench.write_status(value)
        bench.status()
        bench.barrier()

    bench.feed(HALF)
    bench.strobe(0)
    bench.entries([0])
    bench.register(A_FRAME_COUNT, bench.frame_count, 0xFFFF)
    bench.status()
    bench.barrier()
    write_records("overload", bench)
    return len(lines)


def write_config():
    words = [FREQS[lane][band] for lane in range(NUM_LANES) for band in range(NUM_BANDS)]
    words += SHIFTS + [0] + SHORT_SHIFTS
    write_hex("config.hex", words, 8)


def write_stimulus():
    words = []
    for k in range(TABLE_LEN):
        for band in range(NUM_BANDS):
            i, q = STIMULUS[band][k]
            words.append(((q & 0x3FFF) << 14) | (i & 0x3FFF))
    write_hex("stimulus.hex", words, 7)


def main():
    os.makedirs(CASES, exist_ok=True)
    write_stimulus()
    write_config()
    case_workload()
    limit, violation, phase = case_burst()
    print(f"burst: pattern lengths {limit}, {violation} and {phase}")
    case_swap()
    case_lane_enable()
    print(f"registers: violation pattern length {case_registers()}")
    case_resets()
    case_close_frames()
    case_full_bin()
    print(f"overload: pattern length {case_overload()}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# gen_correlator_vectors.py
# Correlator testbench stimulus and expected results
# ============================================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import scn_model as model

# ----------------------------------------------------------------------------
# Step file records
# ----------------------------------------------------------------------------
#   W address data                        memory word (hex)
#   T taps taps_used tag                  reference (taps in hex, 512 bits)
#   S lane kind active job track base mode offset lag shift written gain gain2 end progress
#     nrsrp timing nsinr err energy flags best_tag best_peak adj_valid adj_freq adj_phase
#   C lane                                clear the lane's results
#   A x y angle                           ang(x, y) of the angle unit alone
#   M value gain product                  product of the gain multiplier alone (hex)
#   G slot                                fire the sweeps given since the last G in a
#                                         cycle in which the hub slot holds slot
#   E                                     end of the steps
# kind 0 is a host sweep, 1 a tracking sweep. end 1 ends the job while the sweep
# is queued, end 2 while it runs, end 3 marks a host request that the next one
# replaces while it is pending, end 4 ends the job with DONE after its pass, and
# end 5, 6 or 7 starts a new job with an abort that is accepted 1, 2 or 3 cycles
# after the pass end, which leaves the sweep valid but without a correction.
# end 8 ends the job with DONE after its pass and starts a new job while the
# sweep is queued, with a buffer 100 words on, the other mode, another offset
# and another CORR_SHIFT. progress 1 then advances the new job's writes.
# shift is what the sweep uses and written the CORR_SHIFT register, which a
# tracking sweep ignores after its job's start. progress 1 makes the testbench
# advance the lane's write_progress during the group. gain is TRACK_GAIN and
# gain2 is KGAIN (TRACK_GAIN2).
# Fields in hex: shift written gain gain2 err flags adj_freq adj_phase.


class Writer:
    def __init__(self):
        self.lines = []
        self.memory = {}
        self.best = {}
        self.previous = {}

    def write_buffer(self, base, buffer_i, buffer_q):
        for m, (value_i, value_q) in enumerate(zip(buffer_i, buffer_q)):
            address = (base + m) % model.MEMORY_WORDS
            word = ((int(value_q) & 0xFFFFFFFF) << 32) | (int(value_i) & 0xFFFFFFFF)
            self.memory[address] = word
            self.lines.append('W %d %016x' % (address, word))

    def reference(self, tap_i, tap_q, taps, tag):
        words = model.words_from_taps(tap_i, tap_q)
        bits = 0
        for number, word in enumerate(words):
            bits |= word << (32 * number)
        self.lines.append('T %0128x %d %d' % (bits, taps, tag))
        self.tap_i, self.tap_q, self.taps, self.tag = tap_i, tap_q, taps, tag

    def read_buffer(self, base, length):
        buffer_i = np.zeros(length, dtype=np.int64)
        buffer_q = np.zeros(length, dtype=np.int64)
        for m in range(length):
            word = self.memory.get((base + m) % model.MEMORY_WORDS, 0)
            buffer_i[m] = model.wrap(word & 0xFFFFFFFF, 32)
            buffer_q[m] = model.wrap(word >> 32, 32)
        return buffer_i, buffer_q

    def sweep(self, lane, kind, base, mode, lag, xs, cs, active=0, job=0, track=0,
              offset=0, gain=0, gain2=0, end=0, progress=0, late=0, written=None):
        length = model.BUFFER_LENGTH[mode]
        buffer_i, buffer_q = self.read_buffer(base, length)
        tracking = kind == 1
        previous = None
        if tracking and self.previous.get(lane, (None,))[0] == job:
            previous = self.previous[lane][1]
        result = model.sweep(buffer_i, buffer_q, self.tap_i, self.tap_q, self.taps, lag, xs, cs,
                             offset=offset, mode=mode, previous=previous)

        # a host sweep reports the angles with zero previous halves
        err = ((result.phase_err & 0xFFFF) << 16) | (result.freq_err & 0xFFFF)
        adj = (0, 0, 0)
        if tracking:
            if end == 0:
                freq_gain = model.wrap(gain & 0xFFFF, 16)
                phase_gain = model.wrap(gain >> 16, 16)
                adj_freq, adj_phase = model.track_correction(result.freq_err, result.phase_err,
                                                             freq_gain, phase_gain, model.wrap(gain2, 16))
                adj = (1, adj_freq, adj_phase)
                self.previous[lane] = (job, (result.half_a, result.half_b))

        # best since the last clear, and the register fields
        if end in (0, 2, 4, 5, 6, 7, 8):
            best_tag, best_peak = self.best.get(lane, (None, 0))
            if best_tag is None or result.nrsrp > best_peak:
                best_tag, best_peak = self.tag, result.nrsrp
            self.best[lane] = (best_tag, best_peak)
        else:
            best_tag, best_peak = self.best.get(lane, (0, 0))
        flags = 1 | (late << 1) | (result.peak << 20)
        shift = (cs << 8) | xs
        written = shift if written is None else written

        self.lines.append(
            'S %d %d %d %d %d %d %d %d %d %x %x %x %x %d %d  %d %d %d %x %d %x %d %d %d %x %x'
            % (lane, kind, active, job, track, base, mode, offset, lag, shift, written, gain, gain2 & 0xFFFF,
               end, progress,
               result.nrsrp, result.timing, result.nsinr, err, result.energy, flags,
               best_tag, best_peak, adj[0], adj[1], adj[2]))
        return result

    def clear(self, lane):
        self.best.pop(lane, None)
        self.lines.append('C %d' % lane)

    def fire(self, slot=None):
        if slot is None:
            slot = (5 * sum(line.startswith('G') for line in self.lines)) % 12
        self.lines.append('G %d' % slot)


# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

def signal_buffer(generator, length, tap_i, tap_q, delay, amplitude, noise, phase=0.0, drift=0.0):
    # Reference placed at word delay with a phase ramp of drift radians per tap.
    m = np.arange(length)
    k = (m - delay) % length
    inside = k < model.MAX_TAPS
    rotation = np.exp(1j * (phase + drift * k))
    symbol = (tap_i[k % model.MAX_TAPS] + 1j * tap_q[k % model.MAX_TAPS]) * rotation
    wave = np.where(inside, amplitude * symbol, 0)
    wave = wave + noise * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    return np.round(wave.real).astype(np.int64), np.round(wave.imag).astype(np.int64)


def halves_buffer(tap_i, tap_q, delay, lower, upper, count=4):
    # Window at word delay whose halves CA and CB are exactly 2 x lower and 2 x upper, spread over
    # the first count taps of each half.
    buffer_i = np.zeros(2400, dtype=np.int64)
    buffer_q = np.zeros(2400, dtype=np.int64)
    for first, (value_i, value_q) in ((0, lower), (model.MAX_TAPS // 2, upper)):
        for number in range(count):
            share_i = value_i // count + (value_i % count if number == 0 else 0)
            share_q = value_q // count + (value_q % count if number == 0 else 0)
            k = first + number
            a, b = int(tap_i[k]), int(tap_q[k])
            buffer_i[(delay + k) % 2400] = a * share_i - b * share_q
            buffer_q[(delay + k) % 2400] = b * share_i + a * share_q
    return buffer_i, buffer_q


def build(seed):
    generator = np.random.default_rng(seed)
    writer = Writer()
    tap_i = generator.choice((-1, 1), model.MAX_TAPS).astype(np.int64)
    tap_q = generator.choice((-1, 1), model.MAX_TAPS).astype(np.int64)
    nbiot = model.MODE_NBIOT
    ltem = model.MODE_LTEM

    # NB-IoT buffer, peak at lag 7 of the sweep
    main_i, main_q = signal_buffer(generator, 2400, tap_i, tap_q, 107, 4000, 3000)
    writer.write_buffer(0, main_i, main_q)

    # unaligned base, window wrapping past word 2399
    wrap_i, wrap_q = signal_buffer(generator, 2400, tap_i, tap_q, 2398, 3000, 2500, phase=0.7)
    writer.write_buffer(2403, wrap_i, wrap_q)

    # saturating words
    loud_i, loud_q = signal_buffer(generator, 2400, tap_i, tap_q, 1203, 400000, 300000)
    writer.write_buffer(4900, loud_i, loud_q)

    # LTE-M buffer, window wrapping past word 9599
    long_i, long_q = signal_buffer(generator, 9600, tap_i, tap_q, 9595, 900, 700, phase=-1.9)
    writer.write_buffer(7400, long_i, long_q)

    # tracking buffers, first pass
    track_bases = {0: 17000, 1: 19500, 2: 22000, 3: 14700}
    track_delay = {0: 308, 1: 1190, 2: 50, 3: 2000}
    track_buffers = {}
    for lane, base in track_bases.items():
        track_buffers[lane] = signal_buffer(generator, 2400, tap_i, tap_q, track_delay[lane],
                                            2000, 1500, phase=0.3 * lane, drift=0.002 * (lane + 1))
        writer.write_buffer(base, *track_buffers[lane])

    writer.reference(tap_i, tap_q, 256, 0x2A5)

    # host sweeps
    writer.sweep(0, 0, 0, nbiot, 100, 4, 6)
    writer.fire()
    writer.sweep(1, 0, 2403, nbiot, 2392, 3, 6, active=1, job=5, offset=1000)
    writer.fire()
    writer.sweep(3, 0, 4900, nbiot, 1195, 2, 10, offset=333)
    writer.fire()
    writer.sweep(1, 0, 4900, nbiot, 1195, 8, 7)
    writer.fire()
    writer.sweep(2, 0, 7400, ltem, 9590, 3, 7, active=1, job=9, offset=18000)
    writer.fire()

    # every bank alignment of the base against one slot phase
    for number in range(12):
        writer.sweep(number % 4, 0, 1000 + 17 * number, nbiot, 40 * number, 4, 6)
        writer.fire(0)

    # every bank alignment again with the longest lag reduction and divider
    for number in range(12):
        writer.sweep(number % 3, 0, 1000 + 17 * number, nbiot, 16383 - 40 * number, 4, 15)
        writer.fire(0)

    # lag start past N, reduced mod N before the preload
    writer.sweep(1, 0, 0, nbiot, 7207, 4, 6, offset=2399)
    writer.fire()
    writer.sweep(3, 0, 0, nbiot, 16383, 4, 6)
    writer.fire()

    # short reference, odd length
    writer.clear(2)
    writer.reference(tap_i, tap_q, 37, 0x013)
    writer.sweep(2, 0, 0, nbiot, 100, 4, 4)
    writer.fire()
    writer.sweep(0, 0, 2403, nbiot, 2390, 3, 4)
    writer.fire()

    # four tracking lanes on one pass end, and a host request behind them
    writer.reference(tap_i, tap_q, 256, 0x155)
    gains = {0: 0x0100_1000, 1: 0x0080_0C00, 2: 0x0100_1000, 3: 0xFF00_F000}
    loop_gains = {0: 55, 1: -32768, 2: 27, 3: 0}
    lags = {lane: track_delay[lane] - 8 for lane in track_bases}
    writer.sweep(0, 1, track_bases[0], nbiot, lags[0], 4, 6, active=1, job=21, track=1, offset=120,
                 gain=gains[0], gain2=loop_gains[0])
    writer.sweep(1, 1, track_bases[1], nbiot, lags[1], 4, 6, active=1, job=33, track=1, offset=0,
                 gain=gains[1], gain2=loop_gains[1], progress=1, late=1)
    writer.sweep(2, 1, track_bases[2], nbiot, lags[2], 4, 6, active=1, job=40, track=1,
                 gain=gains[2], gain2=loop_gains[2], end=1, late=1)
    writer.sweep(3, 1, track_bases[3], nbiot, lags[3], 4, 6, active=1, job=50, track=1, offset=7,
                 gain=gains[3], gain2=loop_gains[3], end=2, late=1)
    writer.sweep(0, 0, track_bases[0], nbiot, lags[0], 4, 6, active=1, job=21, track=1, offset=120,
                 gain=gains[0], gain2=loop_gains[0])
    writer.fire()

    # second pass of the same jobs, lane 3 with a new job
    for lane, base in track_bases.items():
        pass_i, pass_q = signal_buffer(generator, 2400, tap_i, tap_q, track_delay[lane],
                                       2000, 1500, phase=0.3 * lane + 0.25, drift=0.002 * (lane + 1))
        writer.write_buffer(base, track_buffers[lane][0] + pass_i, track_buffers[lane][1] + pass_q)
    # CORR_SHIFT of lanes 0 and 1 rewritten while their jobs run
    writer.sweep(0, 1, track_bases[0], nbiot, lags[0], 4, 6, active=1, job=21, track=1, offset=120,
                 gain=gains[0], gain2=loop_gains[0], written=0x705)
    writer.sweep(1, 1, track_bases[1], nbiot, lags[1], 4, 6, active=1, job=33, track=1, offset=0,
                 gain=gains[1], gain2=loop_gains[1], late=1, written=0x705)
    writer.sweep(3, 1, track_bases[3], nbiot, lags[3], 4, 6, active=1, job=51, track=1, offset=7,
                 gain=gains[3], gain2=loop_gains[3], late=1)
    writer.sweep(2, 0, 0, nbiot, 100, 4, 6, end=3)
    writer.sweep(1, 0, track_bases[1], nbiot, lags[1], 5, 7, active=1, job=33, track=1, gain=gains[1],
                 gain2=loop_gains[1])
    writer.fire()

    # last passes of lanes 0 and 1, both jobs end with DONE, lane 1 with no new data
    pass_i, pass_q = signal_buffer(generator, 2400, tap_i, tap_q, track_delay[0], 2000, 1500, phase=0.55,
                                   drift=0.002)
    old_i, old_q = writer.read_buffer(track_bases[0], 2400)
    writer.write_buffer(track_bases[0], old_i + pass_i, old_q + pass_q)
    writer.sweep(0, 1, track_bases[0], nbiot, lags[0], 4, 6, active=1, job=21, track=1, offset=120,
                 gain=gains[0], gain2=loop_gains[0], end=4, written=0x705)
    writer.sweep(1, 1, track_bases[1], nbiot, lags[1], 4, 6, active=1, job=33, track=1, offset=0,
                 gain=gains[1], gain2=loop_gains[1], end=4, late=1, written=0x705)
    writer.fire()

    # FREQ_ERR = PHASE_ERR = FGAIN = KGAIN = -32768, whose sum of 2^31 needs the 33rd bit
    crafted_base = 4900
    crafted_lag = 500 - 8
    first_i, first_q = halves_buffer(tap_i, tap_q, 500, (2000, -5), (1000, -4))
    writer.write_buffer(crafted_base, first_i, first_q)
    writer.sweep(2, 1, crafted_base, nbiot, crafted_lag, 0, 2, active=1, job=60, track=1, offset=11,
                 gain=0x7FFF_8000, gain2=-32768)
    writer.fire()
    delta_i, delta_q = halves_buffer(tap_i, tap_q, 500, (1000, -4), (-4000, 13))
    writer.write_buffer(crafted_base, first_i + delta_i, first_q + delta_q)
    extreme = writer.sweep(2, 1, crafted_base, nbiot, crafted_lag, 0, 2, active=1, job=60, track=1, offset=11,
                           gain=0x7FFF_8000, gain2=-32768)
    assert model.wrap(extreme.freq_err, 16) == -32768 and model.wrap(extreme.phase_err, 16) == -32768

    # KGAIN = 32767 on the second sweep of lane 3's job
    pass_i, pass_q = signal_buffer(generator, 2400, tap_i, tap_q, track_delay[3], 2000, 1500, phase=0.95,
                                   drift=0.008)
    old_i, old_q = writer.read_buffer(track_bases[3], 2400)
    writer.write_buffer(track_bases[3], old_i + pass_i, old_q + pass_q)
    writer.sweep(3, 1, track_bases[3], nbiot, lags[3], 4, 6, active=1, job=51, track=1, offset=7,
                 gain=gains[3], gain2=32767, late=1)
    writer.fire()

    # start with abort accepted 1, 2 and 3 cycles after the pass end, the sweep stays on the old buffer
    for number, end in enumerate((5, 6, 7)):
        writer.sweep(1, 1, track_bases[1], nbiot, lags[1], 4, 6, active=1, job=70 + 2 * number, track=1,
                     offset=40, gain=gains[1], gain2=55, end=end)
        writer.fire()

    # second sweeps of tracking jobs at every bank alignment, which take the longest tail
    for number in range(12):
        for _ in range(2):
            writer.sweep(number % 3, 1, 1000 + 17 * number, nbiot, 16383 - 40 * number, 4, 15, active=1,
                         job=100 + number, track=1, gain=gains[1], gain2=55)
            writer.fire(0)

    # second sweep of an LTE-M tracking job
    for _ in range(2):
        writer.sweep(2, 1, 7400, ltem, 16000, 3, 15, active=1, job=120, track=1, gain=gains[1], gain2=55)
        writer.fire()

    # last pass of a two-pass job queued behind lane 0, and a new job on lane 1 before its sweep
    writer.sweep(1, 1, track_bases[1], nbiot, lags[1], 4, 6, active=1, job=80, track=1, offset=40,
                 gain=gains[1], gain2=55)
    writer.fire()
    pass_i, pass_q = signal_buffer(np.random.default_rng(seed + 1), 2400, tap_i, tap_q, track_delay[1], 2000, 1500, phase=0.8,
                                   drift=0.004)
    old_i, old_q = writer.read_buffer(track_bases[1], 2400)
    writer.write_buffer(track_bases[1], old_i + pass_i, old_q + pass_q)
    writer.sweep(0, 1, track_bases[0], nbiot, lags[0], 4, 6, active=1, job=82, track=1, offset=120,
                 gain=gains[0], gain2=55)
    writer.sweep(1, 1, track_bases[1], nbiot, lags[1], 4, 6, active=1, job=80, track=1, offset=40,
                 gain=gains[1], gain2=55, end=8, progress=1, late=1)
    writer.fire()

    # angle unit and gain multiplier alone, edges first
    limit = 1 << 21
    points = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-limit, 0), (-limit, -limit), (limit - 1, -limit),
              (-5, 3), (-5, -3), (7, -7), (-1, -1)]
    for _ in range(2000):
        size = 1 << int(generator.integers(1, 23))
        points.append((int(generator.integers(-size, size)), int(generator.integers(-size, size))))
    for x, y in points:
        writer.lines.append('A %d %d %d' % (x, y, model.ang(x, y)))
    pairs = [(-32768, -32768), (-32768, 32767), (32767, 32767), (0, -32768), (-1, -1), (12345, -1)]
    for _ in range(500):
        pairs.append((int(generator.integers(-32768, 32768)), int(generator.integers(-32768, 32768))))
    for value, gain in pairs:
        writer.lines.append('M %x %x %x' % (value & 0xFFFF, gain & 0xFFFF, (value * gain) & 0xFFFFFFFF))

    writer.lines.append('E')
    return writer.lines


def main():
    parser = argparse.ArgumentParser(description="Write the correlator testbench steps.")
    parser.add_argument('--seed', type=int, default=20261223)
    parser.add_argument('--output', default=os.path.join(ROOT, 'tests', 'cases', 'correlator_sweeps',
                                                         'steps.txt'))
    arguments = parser.parse_args()
    lines = build(arguments.seed)
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()

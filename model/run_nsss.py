#!/usr/bin/env python3
# ============================================================================
# run_nsss.py
# NSSS folding with frame selection
# ============================================================================

import argparse
import math
import os
import sys

os.environ.setdefault('OMP_NUM_THREADS', '2')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '2')

import numpy as np

import scn_model as model

# ----------------------------------------------------------------------------
# NSSS of 3GPP TS 36.211, section 10.2.7.2
# ----------------------------------------------------------------------------

# d(n) = b_q(m) exp(-j 2 pi theta_f n) exp(-j pi u n' (n' + 1) / 131) for
# n = 0..131, n' = n mod 131, u = N_ID mod 126 + 3, q = N_ID div 126 and
# theta_f = 33/132 (n_f / 2 mod 4). N_ID below 126 gives q = 0, where b_q = 1.
SEQUENCE_LENGTH = 132
ZADOFF_CHU_LENGTH = 131
THETA_STEP = 33 / 132

SUBCARRIERS = 12
SUBCARRIER_SPACING = 15e3
FIRST_SYMBOL = 3
SYMBOLS = 14

RATE = model.OUTPUT_RATE[model.MODE_NBIOT]
FRAME = model.FRAME_LENGTH[model.MODE_NBIOT]
SUBFRAME = model.SUBFRAME_LENGTH[model.MODE_NBIOT]
SUBFRAME_START = 9 * SUBFRAME

# Normal cyclic prefix in samples at 1.92 MS/s, first symbol of each slot longer
CP_SHORT = 9
CP_LONG = 10
FFT_RATE = 1.92e6
FFT_LENGTH = 128

FRAMES = 64
AMPLITUDE = 256.0


def nsss_sequence(cell, frame):
    n = np.arange(SEQUENCE_LENGTH)
    root = cell % 126 + 3
    theta = THETA_STEP * ((frame // 2) % 4)
    prime = n % ZADOFF_CHU_LENGTH
    return np.exp(-2j * np.pi * theta * n) * np.exp(-1j * np.pi * root * prime * (prime + 1) / ZADOFF_CHU_LENGTH)


def symbol_starts():
    starts = []
    time = 0
    for symbol in range(SYMBOLS):
        prefix = CP_LONG if symbol % 7 == 0 else CP_SHORT
        starts.append((time + prefix) / FFT_RATE)
        time += prefix + FFT_LENGTH
    return starts


def subframe_waveform(elements):
    # OFDM symbols of the last 11 symbols evaluated at the 240 kS/s instants,
    # subcarrier k at (k - 5.5) x 15 kHz, k first then symbol as mapped.
    starts = symbol_starts()
    time = np.arange(SUBFRAME) / RATE
    waveform = np.zeros(SUBFRAME, dtype=complex)
    frequencies = (np.arange(SUBCARRIERS) - 5.5) * SUBCARRIER_SPACING
    for symbol in range(FIRST_SYMBOL, SYMBOLS):
        begin = starts[symbol] - (CP_LONG if symbol % 7 == 0 else CP_SHORT) / FFT_RATE
        end = starts[symbol] + FFT_LENGTH / FFT_RATE
        inside = (time >= begin) & (time < end)
        values = elements[(symbol - FIRST_SYMBOL) * SUBCARRIERS:(symbol - FIRST_SYMBOL + 1) * SUBCARRIERS]
        phase = np.outer(time[inside] - starts[symbol], frequencies)
        waveform[inside] = np.exp(2j * np.pi * phase) @ values / math.sqrt(SUBCARRIERS)
    return waveform


def nsss_window():
    starts = symbol_starts()
    first = starts[FIRST_SYMBOL] - CP_SHORT / FFT_RATE
    return int(math.ceil(first * RATE - 1e-9))


# ----------------------------------------------------------------------------
# Frames and folding
# ----------------------------------------------------------------------------

def frames(cell, snr_db, seed):
    generator = np.random.default_rng(seed)
    sigma = AMPLITUDE / 10 ** (snr_db / 20) if snr_db is not None else 0.0
    stream = []
    for frame in range(FRAMES):
        if frame % 2 == 0:
            elements = nsss_sequence(cell, frame)
        else:
            elements = (generator.choice((-1, 1), SEQUENCE_LENGTH) + 1j * generator.choice((-1, 1), SEQUENCE_LENGTH)) / math.sqrt(2)
        samples = np.zeros(FRAME, dtype=complex)
        samples[SUBFRAME_START:] = AMPLITUDE * subframe_waveform(elements)
        samples += sigma * (generator.standard_normal(FRAME) + 1j * generator.standard_normal(FRAME)) / math.sqrt(2)
        stream.append(samples)
    stream = np.concatenate(stream)
    strobes = np.zeros(len(stream), dtype=bool)
    strobes[::FRAME] = True
    return np.round(stream.real).astype(np.int64), np.round(stream.imag).astype(np.int64), strobes


def reference(cell, frame):
    waveform = subframe_waveform(nsss_sequence(cell, frame))
    start = nsss_window()
    taps = SUBFRAME - start
    tap_i = np.ones(model.MAX_TAPS, dtype=np.int64)
    tap_q = np.ones(model.MAX_TAPS, dtype=np.int64)
    tap_i[:taps] = np.where(waveform[start:].real < 0, -1, 1)
    tap_q[:taps] = np.where(waveform[start:].imag < 0, -1, 1)
    return tap_i, tap_q, SUBFRAME_START + start, taps


def fold_and_sweep(stream, job, taps_and_lag, xs):
    tap_i, tap_q, lag, taps = taps_and_lag
    buffer_i, buffer_q = model.accumulate(*stream, job)
    cs = 0
    while True:
        result = model.sweep(buffer_i, buffer_q, tap_i, tap_q, taps, lag - model.TRACKED_LAG, xs, cs)
        largest = max(max(abs(c_i), abs(c_q)) for c_i, c_q in result.correlations)
        if largest >> cs < 2047:
            return cs, result
        cs += 1


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cell', type=int, default=17)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--snr', type=float, default=-6.0)
    arguments = parser.parse_args()

    xs = 4
    lag = reference(arguments.cell, 0)[2]
    print(f'N_ID {arguments.cell}, {FRAMES} frames, reference at word {lag}, '
          f'L = {reference(arguments.cell, 0)[3]}, XS = {xs}, seed {arguments.seed}')
    print()

    # coherent value of one NSSS of each phase against its own reference, without noise
    clean = frames(arguments.cell, None, arguments.seed)
    coherent = {}
    for frame in (0, 2, 4, 6):
        job = model.Job(mode=model.MODE_NBIOT, passes=1, period=2, phase=frame, mask=1 << 9, measure=True)
        cs, result = fold_and_sweep(clean, job, reference(arguments.cell, frame), xs)
        coherent[frame] = math.hypot(*result.correlations[model.TRACKED_LAG]) * 2 ** xs

    rows = []
    for label, snr in (('none', None), (f'{arguments.snr:.0f} dB', arguments.snr)):
        stream = frames(arguments.cell, snr, arguments.seed)
        for period, phase in ((0, 0), (1, 0), (2, 0), (2, 2)):
            passes = FRAMES // (1, 2, 8)[period]
            job = model.Job(mode=model.MODE_NBIOT, passes=passes, period=period, phase=phase,
                            mask=1 << 9, measure=True)
            cs, result = fold_and_sweep(stream, job, reference(arguments.cell, phase), xs)
            selected = model.selected_strobes(stream[2], job)[:passes]
            with_nsss = sum(1 for strobe in selected if (strobe // FRAME) % 2 == 0)
            peak = math.hypot(*result.correlations[result.peak]) * 2 ** xs
            loss = 20 * math.log10(peak / (with_nsss * coherent[phase]))
            nsinr = 10 * math.log10(result.nsinr / 256) if result.nsinr else float('-inf')
            rows.append([label, str((1, 2, 8)[period]), str(phase), str(passes), str(with_nsss),
                         str(result.peak), f'{loss:.2f}', str(cs), str(result.nrsrp), f'{nsinr:.1f}'])

    headers = ['noise', 'period', 'phase', 'P', 'NSSS', 'peak j', 'peak dB', 'CS', 'NRSRP', 'NSINR dB']
    widths = [max(len(header), *(len(row[number]) for row in rows)) for number, header in enumerate(headers)]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(header.rjust(width) for header, width in zip(headers, widths)))
    print(rule)
    for row in rows:
        print('  '.join(cell.rjust(width) for cell, width in zip(row, widths)))
    print(rule)

    # elements that survive the four phases
    total = sum(nsss_sequence(arguments.cell, frame) for frame in range(0, 8, 2))
    kept = int(np.sum(np.abs(total) > 1e-6))
    print()
    print(f'elements left by the sum of the four phases: {kept} of {SEQUENCE_LENGTH}, '
          f'element-domain loss {20 * math.log10(kept / SEQUENCE_LENGTH):.2f} dB')
    return 0


if __name__ == '__main__':
    sys.exit(main())

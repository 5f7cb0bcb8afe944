#!/usr/bin/env python3
# ============================================================================
# run_tracking.py
# Closed tracking loop on a synthetic NB-IoT cell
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
# Cell and job
# ----------------------------------------------------------------------------

RATE = model.OUTPUT_RATE[model.MODE_NBIOT]
FRAME = model.FRAME_LENGTH[model.MODE_NBIOT]
FRAME_TIME = FRAME / RATE
TAPS = 256
REFERENCE_START = 1000
AMPLITUDE = 256
XS = 8
CS = 8
PASSES = 1024

# The correction of pass p reaches the NCO 7 output samples into pass p + 1
# (a 2,400-word sweep of about 2,500 cycles at 364.6 cycles per sample).
ADJUST_DELAY = 7

# Full correction of the raw error: one FREQ_ERR unit is RATE / (65536 L/2) Hz
# and one NCO LSB is 7.68e6 / 2^32 Hz, so the ratio is 4096 / L NCO LSBs.
UNITY_FREQ_GAIN = 256 * 4096 // TAPS
UNITY_PHASE_GAIN = 256

CHOSEN_FREQ_GAIN = 256
CHOSEN_PHASE_GAIN = 256

REPORT_FRAMES = (1, 2, 4, 8, 16, 32, 64, 256, 512, 513, 514, 516, 520, 544, 640, 1024)


def carrier(case):
    step_frame = 512
    if case == 'step':
        return (lambda t: 50.0 * t), (lambda t: 50.0)
    if case == 'ramp':
        return (lambda t: 0.5 * t * t), (lambda t: 1.0 * t)
    if case == 'late':
        start = step_frame * FRAME_TIME
        return (lambda t: 12.5 * np.maximum(t - start, 0.0)), (lambda t: 12.5 if t >= start else 0.0)
    raise ValueError(case)


def reference(seed):
    generator = np.random.default_rng(seed)
    tap_i = generator.choice((-1, 1), model.MAX_TAPS).astype(np.int64)
    tap_q = generator.choice((-1, 1), model.MAX_TAPS).astype(np.int64)
    return tap_i, tap_q


# ----------------------------------------------------------------------------
# Loop run
# ----------------------------------------------------------------------------

def run(case, freq_gain, phase_gain, scheme='newest', snr_db=0.0, passes=PASSES, seed=1, xs=XS):
    phase_of, freq_of = carrier(case)
    tap_i, tap_q = reference(seed)
    noise = np.random.default_rng(seed + 100)
    sigma = AMPLITUDE / 10 ** (snr_db / 20)

    job = model.Job(mode=model.MODE_NBIOT, passes=passes)
    lag_start = REFERENCE_START - model.TRACKED_LAG

    sent = np.zeros(FRAME, dtype=complex)
    sent[REFERENCE_START:REFERENCE_START + TAPS] = AMPLITUDE * (tap_i[:TAPS] + 1j * tap_q[:TAPS])
    ideal = 2 * TAPS * AMPLITUDE

    freq_word = 0
    nco_phase = 0
    pending = None
    previous = None
    buffer_i = np.zeros(FRAME, dtype=np.int64)
    buffer_q = np.zeros(FRAME, dtype=np.int64)
    records = []

    for number in range(1, passes + 1):
        sample = np.arange(FRAME)
        time = ((number - 1) * FRAME + sample) / RATE

        # NCO word per output sample, adjustment at ADJUST_DELAY
        words = np.full(FRAME, freq_word, dtype=np.int64)
        kicks = np.zeros(FRAME, dtype=np.int64)
        if pending is not None:
            freq_word = (freq_word + pending[0]) & 0xFFFFFFFF
            words[ADJUST_DELAY:] = freq_word
            kicks[ADJUST_DELAY] = pending[1] << 16
            pending = None
        steps = np.concatenate(([0], np.cumsum(32 * words[:-1])))
        phases = (nco_phase + steps + np.cumsum(kicks)) & 0xFFFFFFFF
        nco_phase = int((phases[-1] + 32 * words[-1]) & 0xFFFFFFFF)

        # ideal mixer at the lane output rate
        rotation = np.exp(2j * np.pi * (phase_of(time) - phases / 2.0 ** 32))
        received = sent * rotation + sigma * (noise.standard_normal(FRAME) + 1j * noise.standard_normal(FRAME)) / math.sqrt(2)
        out_i = np.round(received.real).astype(np.int64)
        out_q = np.round(received.imag).astype(np.int64)

        # fold and sweep
        if number == 1:
            buffer_i, buffer_q = out_i, out_q
        else:
            buffer_i = model.wrap_array(buffer_i + out_i, 32)
            buffer_q = model.wrap_array(buffer_q + out_q, 32)
        result = model.sweep(buffer_i, buffer_q, tap_i, tap_q, TAPS, lag_start, xs, CS,
                             previous=previous if scheme == 'newest' else None)
        if scheme == 'newest':
            previous = (result.half_a, result.half_b)

        # correction for the next pass
        freq_err = result.freq_err
        phase_err = result.phase_err if scheme == 'newest' else 0
        if number < passes:
            gain = freq_gain(number) if callable(freq_gain) else freq_gain
            pending = model.track_adjust(freq_err, phase_err, gain, phase_gain)

        used_word = model.wrap(int(words[REFERENCE_START]), 32)
        residual = freq_of(time[REFERENCE_START + TAPS // 2]) - used_word * model.NCO_LSB_HZ
        folded = result.correlations[model.TRACKED_LAG]
        amplitude = math.hypot(*folded) * 2 ** xs / (number * ideal)
        records.append((number, residual, freq_err, phase_err, amplitude))

    return records


def mean_scheme_recurrence(frames, start=50.0):
    residuals = [start]
    for _ in range(frames - 1):
        residuals.append(residuals[-1] - sum(residuals) / len(residuals))
    return residuals


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, headers, rows):
    widths = [max(len(header), *(len(cell) for cell in column)) for header, column in zip(headers, zip(*rows))]
    rule = '  '.join('=' * width for width in widths)
    print(title)
    print()
    print(rule)
    print('  '.join(header.rjust(width) for header, width in zip(headers, widths)))
    print(rule)
    for row in rows:
        print('  '.join(cell.rjust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def per_frame(records_list, frames):
    rows = []
    for frame in frames:
        if frame > len(records_list[0]):
            continue
        row = [str(frame)]
        for records in records_list:
            number, residual, freq_err, phase_err, amplitude = records[frame - 1]
            row += [f'{residual:.2f}', f'{phase_err * 360 / 65536:.1f}', f'{amplitude:.3f}']
        rows.append(row)
    return rows


def settled(records, last=256):
    residuals = np.array([record[1] for record in records[-last:]])
    return math.sqrt(float(np.mean(residuals ** 2)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    seed = arguments.seed

    print(f'L = {TAPS}, XS = {XS}, CS = {CS}, A = {AMPLITUDE}, {PASSES} passes, seed {seed}')
    print()

    # gain choice
    rows = []
    for snr in (0.0, -10.0):
        for case in ('step', 'ramp', 'late'):
            for freq_gain in (4096, 1024, 256, 64):
                row = [f'{snr:.0f}', case, str(freq_gain)]
                for phase_gain in (0, 256):
                    records = run(case, freq_gain, phase_gain, snr_db=snr, seed=seed)
                    row += [f'{records[511][4]:.3f}', f'{records[-1][4]:.3f}', f'{settled(records):.2f}']
                rows.append(row)
    table('Folded amplitude at passes 512 and 1024 and rms residual (Hz) of the last 256 frames, '
          'PGAIN 0 against PGAIN 256',
          ['SNR dB', 'case', 'FGAIN', 'f 512', 'f 1024', 'f rms', 'fp 512', 'fp 1024', 'fp rms'], rows)

    # host lowers FGAIN after the first passes
    rows = []
    for snr, schedule in ((0.0, (1024, 256, 16)), (0.0, (1024, 64, 32)), (-10.0, (256, 64, 64))):
        first, later, change = schedule
        row = [f'{snr:.0f}', f'{first} to {later} after {change}']
        for case in ('step', 'ramp', 'late'):
            records = run(case, lambda number: first if number <= change else later, CHOSEN_PHASE_GAIN,
                          snr_db=snr, seed=seed)
            row += [f'{records[63][4]:.3f}', f'{records[-1][4]:.3f}']
        rows.append(row)
    table(f'Folded amplitude at passes 64 and 1024 with a gain schedule, PGAIN {CHOSEN_PHASE_GAIN}',
          ['SNR dB', 'FGAIN', 'step 64', 'step 1024', 'ramp 64', 'ramp 1024', 'late 64', 'late 1024'], rows)

    # per frame, chosen gains
    headers = ['frame', 'f Hz', 'f deg', 'f amp', 'fp Hz', 'fp deg', 'fp amp']
    for case, freq_gain in (('step', CHOSEN_FREQ_GAIN), ('ramp', CHOSEN_FREQ_GAIN),
                            ('late', UNITY_FREQ_GAIN // 4), ('late', CHOSEN_FREQ_GAIN)):
        frequency_only = run(case, freq_gain, 0, seed=seed)
        steered = run(case, freq_gain, CHOSEN_PHASE_GAIN, seed=seed)
        table(f'case {case}, SNR 0 dB, FGAIN {freq_gain}, PGAIN 0 against {CHOSEN_PHASE_GAIN}', headers,
              per_frame([frequency_only, steered], REPORT_FRAMES))

    # late step with little noise, where the slip is not hidden by frequency noise
    frequency_only = run('late', UNITY_FREQ_GAIN // 4, 0, snr_db=30.0, seed=seed)
    steered = run('late', UNITY_FREQ_GAIN // 4, CHOSEN_PHASE_GAIN, snr_db=30.0, seed=seed)
    table(f'case late, SNR 30 dB, FGAIN {UNITY_FREQ_GAIN // 4}, PGAIN 0 against {CHOSEN_PHASE_GAIN}', headers,
          per_frame([frequency_only, steered], (256, 512, 513, 514, 516, 520, 528, 544, 576, 640, 768, 1024)))

    # whole-buffer correction against the newest pass
    newest = run('step', UNITY_FREQ_GAIN, 0, snr_db=40.0, passes=64, seed=seed, xs=4)
    buffer = run('step', UNITY_FREQ_GAIN, 0, scheme='buffer', snr_db=40.0, passes=64, seed=seed, xs=4)
    recurrence = mean_scheme_recurrence(64)
    rows = []
    for frame in (1, 2, 3, 4, 5, 6, 8, 12, 16, 32, 64):
        rows.append([str(frame), f'{newest[frame - 1][1]:.2f}', f'{newest[frame - 1][4]:.3f}',
                     f'{buffer[frame - 1][1]:.2f}', f'{buffer[frame - 1][4]:.3f}', f'{recurrence[frame - 1]:.2f}'])
    table('case step, SNR 40 dB, XS 4, FGAIN 4096, newest pass against whole buffer',
          ['frame', 'newest Hz', 'newest amp', 'buffer Hz', 'buffer amp', 'mean rule Hz'], rows)
    return 0


if __name__ == '__main__':
    sys.exit(main())

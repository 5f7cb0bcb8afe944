#!/usr/bin/env python3
# ============================================================================
# run_tracking.py
# Closed tracking loop on a synthetic NB-IoT cell
# ============================================================================

import argparse
import itertools
import math
import multiprocessing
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

# A correction reaches the NCO one sweep after the end of its pass, which is
# 7 NB-IoT samples (2,500 cycles at 364.6 cycles per sample) or 213 LTE-M samples.
ADJUST_DELAY = 7
ADJUST_DELAYS = {model.MODE_NBIOT: ADJUST_DELAY, model.MODE_LTEM: 213}

# Full correction of the raw error: one FREQ_ERR unit is RATE / (65536 L/2) Hz
# and one NCO LSB is 7.68e6 / 2^32 Hz, so the ratio is 4096 / L NCO LSBs.
UNITY_FREQ_GAIN = 256 * 4096 // TAPS
UNITY_PHASE_GAIN = 256

# Full correction of PHASE_ERR as a frequency: one unit over the pass interval
# of period x 10 ms is 65536 / (7.68e6 x interval) NCO LSBs, 218.45 / period in Q8.
PASS_TIME = 0.01


def unity_phase_freq_gain(period):
    return 256 * 2 ** 16 / (model.INPUT_RATE * period * PASS_TIME)


CHOSEN_FREQ_GAIN = 256
CHOSEN_PHASE_GAIN = 256

REPORT_FRAMES = (1, 2, 4, 8, 16, 32, 64, 256, 512, 513, 514, 516, 520, 544, 640, 1024)


def carrier(case):
    return carrier_at(case, 512 * FRAME_TIME)


def carrier_at(case, start, size=12.5):
    if case == 'steady':
        return (lambda t: 0.0 * t), (lambda t: 0.0)
    if case == 'step':
        return (lambda t: 50.0 * t), (lambda t: 50.0)
    if case == 'ramp':
        return (lambda t: 0.5 * t * t), (lambda t: 1.0 * t)
    if case == 'late':
        return (lambda t: size * np.maximum(t - start, 0.0)), (lambda t: size if t >= start else 0.0)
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
    return run_loop(case, freq_gain, phase_gain, scheme=scheme, snr_db=snr_db, passes=passes, seed=seed, xs=xs)


def run_loop(case, freq_gain, phase_gain, phase_freq_gain=0, scheme='newest', snr_db=0.0, passes=PASSES,
             seed=1, xs=XS, mode=model.MODE_NBIOT, taps=TAPS, period=1, step_pass=512, step_size=12.5):
    rate = model.OUTPUT_RATE[mode]
    length = model.BUFFER_LENGTH[mode]
    ratio = model.DECIMATION[mode]
    delay = ADJUST_DELAYS[mode]
    spacing = period * model.FRAME_LENGTH[mode]
    gap = spacing - length

    phase_of, freq_of = carrier_at(case, step_pass * spacing / rate, step_size)
    tap_i, tap_q = reference(seed)
    noise = np.random.default_rng(seed + 100)
    sigma = AMPLITUDE / 10 ** (snr_db / 20)

    lag_start = REFERENCE_START - model.TRACKED_LAG

    sent = np.zeros(length, dtype=complex)
    sent[REFERENCE_START:REFERENCE_START + taps] = AMPLITUDE * (tap_i[:taps] + 1j * tap_q[:taps])
    ideal = 2 * taps * AMPLITUDE

    freq_word = 0
    nco_phase = 0
    pending = None
    previous = None
    buffer_i = np.zeros(length, dtype=np.int64)
    buffer_q = np.zeros(length, dtype=np.int64)
    records = []

    for number in range(1, passes + 1):
        sample = np.arange(length)
        time = ((number - 1) * spacing + sample) / rate

        # NCO word per output sample, a correction still pending lands inside the pass
        words = np.full(length, freq_word, dtype=np.int64)
        kicks = np.zeros(length, dtype=np.int64)
        if pending is not None:
            freq_word = (freq_word + pending[0]) & 0xFFFFFFFF
            words[delay - gap:] = freq_word
            kicks[delay - gap] = pending[1] << 16
            pending = None
        steps = np.concatenate(([0], np.cumsum(ratio * words[:-1])))
        phases = (nco_phase + steps + np.cumsum(kicks)) & 0xFFFFFFFF
        nco_phase = int((phases[-1] + ratio * words[-1]) & 0xFFFFFFFF)

        # ideal mixer at the lane output rate
        rotation = np.exp(2j * np.pi * (phase_of(time) - phases / 2.0 ** 32))
        received = sent * rotation + sigma * (noise.standard_normal(length) + 1j * noise.standard_normal(length)) / math.sqrt(2)
        out_i = np.round(received.real).astype(np.int64)
        out_q = np.round(received.imag).astype(np.int64)

        # fold and sweep
        if number == 1:
            buffer_i, buffer_q = out_i, out_q
        else:
            buffer_i = model.wrap_array(buffer_i + out_i, 32)
            buffer_q = model.wrap_array(buffer_q + out_q, 32)
        result = model.sweep(buffer_i, buffer_q, tap_i, tap_q, taps, lag_start, xs, CS, mode=mode,
                             previous=previous if scheme == 'newest' else None)
        if scheme == 'newest':
            previous = (result.half_a, result.half_b)

        # correction for the next pass
        freq_err = result.freq_err
        phase_err = result.phase_err if scheme == 'newest' else 0
        if number < passes:
            gain = freq_gain(number) if callable(freq_gain) else freq_gain
            pending = model.track_correction(freq_err, phase_err, gain, phase_gain, phase_freq_gain)

        used_word = model.wrap(int(words[REFERENCE_START]), 32)
        residual = freq_of(time[REFERENCE_START + taps // 2]) - used_word * model.NCO_LSB_HZ
        folded = result.correlations[model.TRACKED_LAG]
        amplitude = math.hypot(*folded) * 2 ** xs / (number * ideal)
        records.append((number, residual, freq_err, phase_err, amplitude))

        # NCO through the rest of the frame and the frames that are not selected
        if gap > 0:
            if pending is not None and gap > delay:
                nco_phase = (nco_phase + ratio * freq_word * delay) & 0xFFFFFFFF
                freq_word = (freq_word + pending[0]) & 0xFFFFFFFF
                nco_phase = (nco_phase + (pending[1] << 16) + ratio * freq_word * (gap - delay)) & 0xFFFFFFFF
                pending = None
            else:
                nco_phase = (nco_phase + ratio * freq_word * gap) & 0xFFFFFFFF

    return records


def mean_scheme_recurrence(frames, start=50.0):
    residuals = [start]
    for _ in range(frames - 1):
        residuals.append(residuals[-1] - sum(residuals) / len(residuals))
    return residuals


# ----------------------------------------------------------------------------
# Pass period, second-order loop and LTE-M
# ----------------------------------------------------------------------------

def first_order_sets(freq_gains):
    return [(freq_gain, 0) for freq_gain in freq_gains]


def second_order_sets(period, freq_gains, factors=(1,)):
    quarter = unity_phase_freq_gain(period) / 4
    return [(freq_gain, round(quarter * factor)) for factor in factors for freq_gain in freq_gains]


def study_run(settings):
    mode, taps, period, snr, case, size, freq_gain, phase_freq_gain, seed, passes = settings
    records = run_loop(case, freq_gain, CHOSEN_PHASE_GAIN, phase_freq_gain, snr_db=snr, passes=passes,
                       seed=seed, mode=mode, taps=taps, period=period, step_pass=passes // 4, step_size=size)
    last = records[-(passes // 4):]
    units_per_hz = 65536 * (taps / 2) / model.OUTPUT_RATE[mode]
    return (records[passes // 4 - 1][4], records[-1][4], [record[1] for record in last],
            [record[2] / units_per_hz for record in last])


def study_rows(groups, seeds, passes, threads):
    # one row per group, seeds pooled
    settings = [group[1:] + (seed, passes) for group in groups for seed in seeds]
    if threads > 1:
        with multiprocessing.Pool(threads) as pool:
            results = pool.map(study_run, settings)
    else:
        results = [study_run(setting) for setting in settings]

    rows = []
    for number, group in enumerate(groups):
        runs = results[number * len(seeds):(number + 1) * len(seeds)]
        early = np.mean([result[0] for result in runs])
        final = [result[1] for result in runs]
        residuals = np.concatenate([result[2] for result in runs])
        reported = np.concatenate([result[3] for result in runs])
        rows.append(list(group[0]) + [str(group[7]), str(group[8]), f'{early:.3f}', f'{np.mean(final):.3f}',
                                      f'{min(final):.3f}', f'{math.sqrt(np.mean(residuals ** 2)):.2f}',
                                      f'{np.mean(residuals):.2f}', f'{np.mean(reported):.2f}'])
    return rows


def study_headers(passes):
    return ['FGAIN', 'KGAIN', f'amp {passes // 4}', f'amp {passes}', 'amp min', 'rms Hz', 'mean Hz', 'err Hz']


def period_study(seeds, passes, threads):
    mode = model.MODE_NBIOT
    groups = []
    for period in (1, 2, 8):
        cases = [('steady', 'steady', 0.0), ('step', 'late', 12.5)]
        if period == 8:
            cases.append(('step 5', 'late', 5.0))
        gain_sets = (first_order_sets((256, 64, 16))
                     + second_order_sets(period, (0, 16, 64))
                     + second_order_sets(period, (16,), (2, 0.5)))
        for snr in (0.0, -10.0):
            for label, case, size in cases:
                for freq_gain, phase_freq_gain in gain_sets:
                    groups.append(((str(period), f'{snr:.0f}', label), mode, TAPS, period, snr, case, size,
                                   freq_gain, phase_freq_gain))
    print(f'NB-IoT, L = {TAPS}, XS = {XS}, CS = {CS}, A = {AMPLITUDE}, PGAIN = {CHOSEN_PHASE_GAIN}, '
          f'{passes} passes, step after pass {passes // 4}, seeds {" ".join(map(str, seeds))}')
    print()
    table(f'Folded amplitude (mean of seeds at passes {passes // 4} and {passes}, lowest at {passes}), '
          f'residual and reported FREQ_ERR (Hz) of the last {passes // 4} passes',
          ['period', 'SNR dB', 'case'] + study_headers(passes), study_rows(groups, seeds, passes, threads))


def ltem_study(seeds, passes, threads):
    mode = model.MODE_LTEM
    groups = []
    for taps in (128, 256):
        for period in (1, 2, 8):
            gain_sets = second_order_sets(period, (0, 4, 16))
            if period == 1:
                gain_sets = first_order_sets((256, 64, 16, 4)) + gain_sets
            for label, case, size in (('steady', 'steady', 0.0), ('step', 'late', 12.5)):
                for freq_gain, phase_freq_gain in gain_sets:
                    groups.append(((str(taps), str(period), label), mode, taps, period, 0.0, case, size,
                                   freq_gain, phase_freq_gain))
    print(f'LTE-M, XS = {XS}, CS = {CS}, A = {AMPLITUDE}, PGAIN = {CHOSEN_PHASE_GAIN}, 0 dB, '
          f'{passes} passes, step after pass {passes // 4}, seeds {" ".join(map(str, seeds))}')
    print()
    table(f'Folded amplitude (mean of seeds at passes {passes // 4} and {passes}, lowest at {passes}), '
          f'residual and reported FREQ_ERR (Hz) of the last {passes // 4} passes',
          ['L', 'period', 'case'] + study_headers(passes), study_rows(groups, seeds, passes, threads))


def correction_fields(freq_err, phase_err, freq_gain, phase_gain, phase_freq_gain):
    # the register fields of the RTL, one bit vector at a time
    def bits(value, width):
        return value & ((1 << width) - 1)

    def signed(value, width):
        return value - (1 << width) if value >> (width - 1) & 1 else value

    def extend(value, width, wider):
        return value | (((1 << wider) - 1) ^ ((1 << width) - 1)) if value >> (width - 1) & 1 else value

    freq_product = bits(signed(bits(freq_err, 16), 16) * signed(bits(freq_gain, 16), 16), 32)
    phase_product = bits(signed(bits(phase_err, 16), 16) * signed(bits(phase_freq_gain, 16), 16), 32)
    total = bits(extend(freq_product, 32, 33) + extend(phase_product, 32, 33), 33)
    adj_freq = extend(total >> 8, 25, 32)
    kick = bits(signed(bits(phase_err, 16), 16) * signed(bits(phase_gain, 16), 16), 32)
    adj_phase = (kick >> 8) & 0xFFFF
    return adj_freq, adj_phase


def check_correction(correction):
    corners = (-32768, -32767, -256, -1, 0, 1, 255, 256, 32767)
    generator = np.random.default_rng(7)
    cases = list(itertools.product(corners, repeat=5))
    cases += [tuple(int(value) for value in generator.integers(-32768, 32768, 5)) for _ in range(20000)]

    failures = 0
    for values in cases:
        expected = correction_fields(*values)
        if tuple(correction(*values)) != expected:
            if failures < 5:
                print('mismatch', values, [hex(value) for value in correction(*values)], [hex(value) for value in expected])
            failures += 1
    print(f'{len(cases)} corrections, {failures} mismatches')
    return 1 if failures else 0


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
    parser.add_argument('--periods', action='store_true', help='NB-IoT at periods 1, 2 and 8, both schemes')
    parser.add_argument('--ltem', action='store_true', help='LTE-M at L = 128 and 256, both schemes')
    parser.add_argument('--check', action='store_true', help='correction arithmetic against its bit fields')
    parser.add_argument('--seeds', type=int, nargs='+', default=[1, 2, 3])
    parser.add_argument('--passes', type=int, default=256)
    parser.add_argument('--threads', type=int, default=2)
    arguments = parser.parse_args()
    seed = arguments.seed

    if arguments.check:
        return check_correction(model.track_correction)
    if arguments.periods or arguments.ltem:
        if arguments.periods:
            period_study(arguments.seeds, arguments.passes, arguments.threads)
        if arguments.ltem:
            ltem_study(arguments.seeds, arguments.passes, arguments.threads)
        return 0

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

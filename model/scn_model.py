# ============================================================================
# scn_model.py
# Bit-exact model of lane, accumulator and correlator
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

MODE_NBIOT = 0
MODE_LTEM = 1

INPUT_RATE = 7.68e6
DECIMATION = {MODE_NBIOT: 32, MODE_LTEM: 4}
CIC_SHIFT = {MODE_NBIOT: 20, MODE_LTEM: 8}
OUTPUT_RATE = {MODE_NBIOT: 240e3, MODE_LTEM: 1.92e6}
BUFFER_LENGTH = {MODE_NBIOT: 2400, MODE_LTEM: 9600}
FRAME_LENGTH = {MODE_NBIOT: 2400, MODE_LTEM: 19200}
SUBFRAME_LENGTH = {MODE_NBIOT: 240, MODE_LTEM: 1920}
SUBFRAMES = {MODE_NBIOT: 10, MODE_LTEM: 5}

MEMORY_WORDS = 24576
MAX_PASSES = 1024
LAGS = 16
TRACKED_LAG = 8
MAX_TAPS = 256

CIC_BITS = 34
FIR_TAPS = (-10, 62, -247, 902, -247, 62, -10)
FIR_SHIFT = 9

CORDIC_BITS = 26
CORDIC_STEPS = 14
ANGLE_TABLE = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS)]

NCO_TABLE_SIZE = 1024
COS_TABLE = [round(2047 * math.cos(2 * math.pi * k / NCO_TABLE_SIZE)) for k in range(NCO_TABLE_SIZE)]
SIN_TABLE = [round(2047 * math.sin(2 * math.pi * k / NCO_TABLE_SIZE)) for k in range(NCO_TABLE_SIZE)]

# one NCO frequency LSB in Hz
NCO_LSB_HZ = INPUT_RATE / 2.0 ** 32


# ----------------------------------------------------------------------------
# Two's complement helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap_array(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def saturate_array(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(values, dtype=np.int64), -high - 1, high)


# ----------------------------------------------------------------------------
# Lane: NCO, mixer, CIC, FIR
# ----------------------------------------------------------------------------

def nco_phases(count, freq_word, phase=0, adjustments=None):
    # Sample n uses phase n. An adjustment (n, adj_freq, adj_phase) acts before
    # sample n: phase n gets adj_phase << 16 and sample n steps with the new word.
    increments = np.full(count, freq_word & 0xFFFFFFFF, dtype=np.int64)
    kicks = np.zeros(count, dtype=np.int64)
    freq = freq_word & 0xFFFFFFFF
    for index, adj_freq, adj_phase in sorted(adjustments or [], key=lambda item: item[0]):
        if index >= count:
            break
        freq = (freq + adj_freq) & 0xFFFFFFFF
        increments[index:] = freq
        kicks[index] = (kicks[index] + ((adj_phase & 0xFFFF) << 16)) & 0xFFFFFFFF

    steps = np.concatenate(([0], np.cumsum(increments)[:-1]))[:count]
    phases = (phase & 0xFFFFFFFF) + steps + np.cumsum(kicks)
    return phases & 0xFFFFFFFF


def lane(samples_i, samples_q, frames, freq_word, mode, adjustments=None, phase=0):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    frames = np.asarray(frames, dtype=bool)
    count = len(samples_i)
    ratio = DECIMATION[mode]

    # The integrators are 64-bit running sums of 34-bit words, exact below 2^29 samples.
    if count >= 1 << 29:
        raise ValueError('stream too long for one call')

    # mixer
    phases = nco_phases(count, freq_word, phase, adjustments)
    index = phases >> 22
    cosine = np.asarray(COS_TABLE, dtype=np.int64)[index]
    sine = np.asarray(SIN_TABLE, dtype=np.int64)[index]
    mixed_i = (samples_i * cosine + samples_q * sine) >> 11
    mixed_q = (samples_q * cosine - samples_i * sine) >> 11

    # windows of R samples from the first, each flagged if one of its samples is
    windows = count // ratio
    taken = np.arange(windows, dtype=np.int64) * ratio + ratio - 1
    flagged = frames[:windows * ratio].reshape(windows, ratio).any(axis=1)

    outputs = []
    for mixed in (mixed_i, mixed_q):

        # integrators, 34-bit wrap
        stage = mixed & ((1 << CIC_BITS) - 1)
        for _ in range(4):
            stage = np.cumsum(stage) & ((1 << CIC_BITS) - 1)
        value = stage[taken]

        # combs at the output rate
        for _ in range(4):
            value = (value - np.concatenate(([0], value[:-1]))) & ((1 << CIC_BITS) - 1)
        cic = wrap_array(wrap_array(value, CIC_BITS) >> CIC_SHIFT[mode], 16)

        # compensating FIR
        filtered = np.convolve(cic, np.asarray(FIR_TAPS, dtype=np.int64))[:len(cic)]
        outputs.append(saturate_array(filtered >> FIR_SHIFT, 16))

    return outputs[0], outputs[1], flagged


class LaneBySample:
    # Same arithmetic as lane(), one input sample per call, in register order.

    def __init__(self, freq_word, mode, phase=0):
        self.mode = mode
        self.ratio = DECIMATION[mode]
        self.freq = freq_word & 0xFFFFFFFF
        self.phase = phase & 0xFFFFFFFF
        self.counter = 0
        self.integrators = [[0] * 4, [0] * 4]
        self.comb_delays = [[0] * 4, [0] * 4]
        self.history = [[0] * len(FIR_TAPS), [0] * len(FIR_TAPS)]
        self.window_flag = False

    def adjust(self, adj_freq, adj_phase):
        self.freq = (self.freq + adj_freq) & 0xFFFFFFFF
        self.phase = (self.phase + ((adj_phase & 0xFFFF) << 16)) & 0xFFFFFFFF

    def step(self, sample_i, sample_q, frame):
        index = self.phase >> 22
        cosine = COS_TABLE[index]
        sine = SIN_TABLE[index]
        mixed = ((sample_i * cosine + sample_q * sine) >> 11,
                 (sample_q * cosine - sample_i * sine) >> 11)
        self.phase = (self.phase + self.freq) & 0xFFFFFFFF

        self.window_flag = self.window_flag or bool(frame)

        mask = (1 << CIC_BITS) - 1
        for part in range(2):
            stages = self.integrators[part]
            value = mixed[part]
            for number in range(4):
                stages[number] = (stages[number] + value) & mask
                value = stages[number]

        if self.counter != self.ratio - 1:
            self.counter += 1
            return None
        self.counter = 0
        window_flag, self.window_flag = self.window_flag, False

        result = []
        for part in range(2):
            value = self.integrators[part][3]
            delays = self.comb_delays[part]
            for number in range(4):
                value, delays[number] = (value - delays[number]) & mask, value
            cic = wrap(wrap(value, CIC_BITS) >> CIC_SHIFT[self.mode], 16)
            history = self.history[part]
            history.insert(0, cic)
            history.pop()
            filtered = sum(tap * past for tap, past in zip(FIR_TAPS, history))
            result.append(saturate(filtered >> FIR_SHIFT, 16))
        return result[0], result[1], window_flag


# ----------------------------------------------------------------------------
# Accumulator jobs
# ----------------------------------------------------------------------------

@dataclass
class Job:
    base: int = 0
    mode: int = MODE_NBIOT
    passes: int = 1
    offset: int = 0
    period: int = 0
    phase: int = 0
    mask: int = 0x3FF
    measure: bool = False
    track: bool = False

    @property
    def length(self):
        return BUFFER_LENGTH[self.mode]

    @property
    def frame_length(self):
        return FRAME_LENGTH[self.mode]

    @property
    def period_frames(self):
        return (1, 2, 8)[self.period]


def job_error(job, running=()):
    if job.passes < 1 or job.passes > MAX_PASSES:
        return 'ERR_RANGE'
    if job.offset < 0 or job.offset >= job.frame_length:
        return 'ERR_RANGE'
    if job.base < 0 or job.base + job.length > MEMORY_WORDS:
        return 'ERR_RANGE'
    for other in running:
        if job.base < other.base + other.length and other.base < job.base + job.length:
            return 'ERR_OVERLAP'
    return None


# ----------------------------------------------------------------------------
# Job status
# ----------------------------------------------------------------------------

STATUS_CODES = {'IDLE': 0, 'WAIT': 1, 'RUN': 2, 'DONE': 3, 'ERR_BUSY': 8, 'ERR_RANGE': 9,
                'ERR_OVERLAP': 10, 'ERR_TIMEOUT': 11, 'ERR_COUNT': 12, 'ERR_RESET': 13,
                'ERR_OVERFLOW': 14, 'ERR_ABORT': 15}
REFUSED_BIT = 4


class JobStatus:
    """JOB_STATUS bits 4:0 of one lane.

    Events are applied in the order in which they reach the register. A
    refusal that lands in the cycle in which the job ends is applied before
    the end. own tells whether the start check found the lane's own job in
    WAIT or RUN when it took up the start. Such a refusal sets bit 4 and
    keeps the code even when the job has ended before the refusal lands.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.code = STATUS_CODES['IDLE']
        self.refused = False

    @property
    def active(self):
        return self.code in (STATUS_CODES['WAIT'], STATUS_CODES['RUN'])

    @property
    def word(self):
        return self.code | (int(self.refused) << REFUSED_BIT)

    def accept(self):
        self.code = STATUS_CODES['WAIT']
        self.refused = False

    def refuse(self, own, name='ERR_BUSY'):
        if own:
            self.refused = True
        else:
            self.code = STATUS_CODES[name]

    def first_strobe(self):
        self.code = STATUS_CODES['RUN']

    def end(self, name='DONE'):
        self.code = STATUS_CODES[name]

    def soft_reset(self):
        if self.active:
            self.code = STATUS_CODES['ERR_RESET']


def check_job_status():
    def expect(status, word, case):
        if status.word != word:
            raise AssertionError(f'{case}: JOB_STATUS 0x{status.word:02X}, expected 0x{word:02X}')

    lane = JobStatus()
    other = JobStatus()

    # Refused while waiting, running and at the end
    lane.accept()
    lane.refuse(own=True)
    expect(lane, 0x11, 'refused while waiting')
    lane.first_strobe()
    expect(lane, 0x12, 'running')
    lane.refuse(own=True)
    expect(lane, 0x12, 'refused while running')
    lane.end()
    expect(lane, 0x13, 'done')
    expect(other, 0x00, 'other lane')

    # Idle refusals write their code and keep bit 4
    lane.refuse(own=False, name='ERR_RANGE')
    expect(lane, 0x19, 'idle refusal with bit 4 set')
    other.refuse(own=False, name='ERR_OVERLAP')
    expect(other, 0x0A, 'idle refusal with bit 4 clear')

    # Refusal in the cycle of the end, and one that lands after it
    for name, code in (('DONE', 0x13), ('ERR_COUNT', 0x1C)):
        lane.accept()
        lane.first_strobe()
        lane.refuse(own=True)
        lane.end(name)
        expect(lane, code, f'refused in the cycle of the end ({name})')
        lane.accept()
        lane.first_strobe()
        lane.end(name)
        lane.refuse(own=True)
        expect(lane, code, f'job ended ({name}) before the refusal landed')
    lane.accept()
    lane.end('ERR_ABORT')
    lane.refuse(own=True)
    expect(lane, 0x1F, 'job aborted before the refusal landed')

    # BIST refusals write ERR_BUSY and keep bit 4
    lane.refuse(own=False)
    expect(lane, 0x18, 'BIST refusal with bit 4 set')
    other.refuse(own=False)
    expect(other, 0x08, 'BIST refusal with bit 4 clear')

    # Soft reset keeps bit 4, the next accepted start and rst_n clear it
    lane.accept()
    expect(lane, 0x01, 'accepted start')
    lane.refuse(own=True)
    lane.soft_reset()
    expect(lane, 0x1D, 'soft reset')
    lane.soft_reset()
    expect(lane, 0x1D, 'soft reset of an idle lane')
    lane.reset()
    expect(lane, 0x00, 'rst_n')


def selected_strobes(out_frame, job, start=0):
    # A strobe's count is the number of strobes before it in the lane stream
    # (mod 8), so the first strobe after lane reset has count 0.
    strobes = np.flatnonzero(np.asarray(out_frame, dtype=bool))
    period = job.period_frames
    return [int(n) for count, n in enumerate(strobes)
            if n >= start and (count % 8) % period == job.phase % period]


def folded_words(job):
    if not job.measure:
        return np.ones(job.length, dtype=bool)
    subframe = np.arange(job.length) // SUBFRAME_LENGTH[job.mode]
    bits = job.mask & ((1 << SUBFRAMES[job.mode]) - 1)
    return ((bits >> subframe) & 1).astype(bool)


def fold(out_i, out_q, out_frame, job, start=0):
    error = job_error(job)
    if error:
        raise ValueError(f'job refused with {error}')
    out_i = np.asarray(out_i, dtype=np.int64)
    out_q = np.asarray(out_q, dtype=np.int64)
    folded = folded_words(job)
    buffer_i = np.zeros(job.length, dtype=np.int64)
    buffer_q = np.zeros(job.length, dtype=np.int64)

    for number, strobe in enumerate(selected_strobes(out_frame, job, start)[:job.passes]):
        first = strobe + job.offset
        if first + job.length > len(out_i):
            break
        words_i = out_i[first:first + job.length]
        words_q = out_q[first:first + job.length]

        # first pass writes the sample, unmasked words get zero
        if number == 0:
            buffer_i = np.where(folded, words_i, 0)
            buffer_q = np.where(folded, words_q, 0)
        else:
            buffer_i = wrap_array(buffer_i + np.where(folded, words_i, 0), 32)
            buffer_q = wrap_array(buffer_q + np.where(folded, words_q, 0), 32)

        yield number + 1, first, buffer_i, buffer_q


def accumulate(out_i, out_q, out_frame, job, start=0):
    result = None
    for result in fold(out_i, out_q, out_frame, job, start):
        pass
    if result is None or result[0] != job.passes:
        raise ValueError('stream too short for the job')
    return result[2], result[3]


# ----------------------------------------------------------------------------
# Reference taps
# ----------------------------------------------------------------------------

def taps_from_words(words):
    bits = 0
    for number, word in enumerate(words):
        bits |= (word & 0xFFFFFFFF) << (32 * number)
    tap_i = np.array([-1 if (bits >> (2 * k)) & 1 else 1 for k in range(MAX_TAPS)], dtype=np.int64)
    tap_q = np.array([-1 if (bits >> (2 * k + 1)) & 1 else 1 for k in range(MAX_TAPS)], dtype=np.int64)
    return tap_i, tap_q


def words_from_taps(tap_i, tap_q):
    bits = 0
    for k in range(len(tap_i)):
        bits |= int(tap_i[k] < 0) << (2 * k)
        bits |= int(tap_q[k] < 0) << (2 * k + 1)
    return [(bits >> (32 * number)) & 0xFFFFFFFF for number in range(16)]


# ----------------------------------------------------------------------------
# Angle in 2^-16 cycles
# ----------------------------------------------------------------------------

def ang(x, y):
    # Inputs are 24-bit correlations or their 25-bit differences. They are
    # held in 26 bits, and every register below wraps at 26 bits like the RTL.
    x = wrap(int(x), CORDIC_BITS)
    y = wrap(int(y), CORDIC_BITS)

    # pre-rotation to the right half plane
    angle = 0
    if x < 0 and y >= 0:
        x, y = y, -x
        angle = 16384
    elif x < 0:
        x, y = -y, x
        angle = -16384
    x = wrap(x, CORDIC_BITS)
    y = wrap(y, CORDIC_BITS)

    # vectoring toward y = 0
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += ANGLE_TABLE[step]
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= ANGLE_TABLE[step]
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)

    return angle & 0xFFFF


# ----------------------------------------------------------------------------
# Correlator sweep
# ----------------------------------------------------------------------------

@dataclass
class Sweep:
    correlations: list
    powers: list
    half_a: tuple
    half_b: tuple
    peak: int
    nrsrp: int
    timing: int
    nsinr: int
    energy: int
    window_energy: int
    freq_err: int
    phase_err: int
    lags: list = field(default_factory=list)


def correlate(x_i, x_q, tap_i, tap_q, lag, taps):
    index = (lag + np.arange(taps)) % len(x_i)
    a = tap_i[:taps]
    b = tap_q[:taps]
    part_i = x_i[index] * a + x_q[index] * b
    part_q = x_q[index] * a - x_i[index] * b
    return part_i, part_q


def sweep(buffer_i, buffer_q, tap_i, tap_q, taps, lag_start, xs, cs,
          offset=0, mode=MODE_NBIOT, previous=None):
    length = len(buffer_i)
    x_i = saturate_array(np.asarray(buffer_i, dtype=np.int64) >> xs, 12)
    x_q = saturate_array(np.asarray(buffer_q, dtype=np.int64) >> xs, 12)

    # 16 lags
    lags = [(lag_start + j) % length for j in range(LAGS)]
    correlations = []
    powers = []
    for lag in lags:
        part_i, part_q = correlate(x_i, x_q, tap_i, tap_q, lag, taps)
        c_i = wrap(int(part_i.sum()), 24)
        c_q = wrap(int(part_q.sum()), 24)
        correlations.append((c_i, c_q))
        powers.append(saturate(c_i >> cs, 12) ** 2 + saturate(c_q >> cs, 12) ** 2)

    # split halves at the tracked lag
    part_i, part_q = correlate(x_i, x_q, tap_i, tap_q, lags[TRACKED_LAG], taps)
    half = taps // 2
    half_a = (int(part_i[:half].sum()), int(part_q[:half].sum()))
    half_b = (int(part_i[half:].sum()), int(part_q[half:].sum()))

    # energies
    energy = int((x_i * x_i + x_q * x_q).sum()) & ((1 << 40) - 1)
    window = (lags[TRACKED_LAG] + np.arange(taps)) % length
    window_energy = int((x_i[window] ** 2 + x_q[window] ** 2).sum())

    # peak and quality
    peak = int(np.argmax(powers))
    nrsrp = powers[peak]
    timing = (lags[peak] + offset) % FRAME_LENGTH[mode]
    numerator = nrsrp << (2 * cs)
    denominator = 2 * taps * window_energy - numerator
    nsinr = 65535 if denominator <= 0 else min(65535, (256 * numerator) // denominator)

    freq_err, phase_err = track_errors(half_a, half_b, previous)

    return Sweep(correlations, powers, half_a, half_b, peak, nrsrp, timing, nsinr,
                 (energy >> 8) & 0xFFFFFFFF, window_energy, freq_err, phase_err, lags)


# ----------------------------------------------------------------------------
# Tracking
# ----------------------------------------------------------------------------

def track_errors(half_a, half_b, previous=None):
    previous_a, previous_b = previous if previous is not None else ((0, 0), (0, 0))
    delta_a = (half_a[0] - previous_a[0], half_a[1] - previous_a[1])
    delta_b = (half_b[0] - previous_b[0], half_b[1] - previous_b[1])
    newest = (delta_a[0] + delta_b[0], delta_a[1] + delta_b[1])
    older = (previous_a[0] + previous_b[0], previous_a[1] + previous_b[1])

    freq_err = wrap(ang(*delta_b) - ang(*delta_a), 16)
    if older == (0, 0):
        phase_err = 0
    else:
        phase_err = wrap(ang(*newest) - ang(*older), 16)
    return freq_err, phase_err


def track_adjust(freq_err, phase_err, freq_gain, phase_gain):
    return track_correction(freq_err, phase_err, freq_gain, phase_gain, 0)


def track_correction(freq_err, phase_err, freq_gain, phase_gain, phase_freq_gain):
    # Both products are 32-bit signed and their sum needs 33 bits, since two
    # products of -32768 x -32768 give 2^31. The shifted sum fits 25 bits.
    freq_product = wrap(wrap(freq_err, 16) * wrap(freq_gain, 16), 32)
    phase_product = wrap(wrap(phase_err, 16) * wrap(phase_freq_gain, 16), 32)
    total = wrap(freq_product + phase_product, 33)
    adj_freq = wrap(total >> 8, 32) & 0xFFFFFFFF
    adj_phase = ((phase_err * phase_gain) >> 8) & 0xFFFF
    return adj_freq, adj_phase


if __name__ == '__main__':
    import sys

    if sys.argv[1:] != ['--check']:
        sys.exit('usage: scn_model.py --check')
    check_job_status()
    print('job status check passed')

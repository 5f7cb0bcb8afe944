#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py
# Lane stimulus and expected output for the lane testbench
# ============================================================================

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import scn_model  # noqa: E402

# ----------------------------------------------------------------------------
# Event kinds of the stimulus file
# ----------------------------------------------------------------------------

SAMPLE = 0
CONFIG = 1
ADJUST = 2
READBACK = 3

CTRL_ADDR = 0
FREQ_ADDR = 1
PHASE_ADDR = 2

NBIOT = scn_model.MODE_NBIOT
LTEM = scn_model.MODE_LTEM

MASK32 = 0xFFFFFFFF
DRAIN_CYCLES = 60


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Own lane reference, one event at a time
# ----------------------------------------------------------------------------

FIR_TAPS = (-10, 62, -247, 902, -247, 62, -10)
COS = [round(2047 * math.cos(2 * math.pi * k / 1024)) for k in range(1024)]
SIN = [round(2047 * math.sin(2 * math.pi * k / 1024)) for k in range(1024)]


class LaneReference:

    def __init__(self):
        self.phase = 0
        self.freq = 0
        self.control = 0
        self.outputs = []
        self.clear()

    def clear(self):
        self.integrators = [[0] * 4, [0] * 4]
        self.delays = [[0] * 4, [0] * 4]
        self.history = [[0] * 7, [0] * 7]
        self.count = 0
        self.window_frame = False

    def config(self, addr, data):
        if addr == CTRL_ADDR:
            if data & 1 == 0:
                self.clear()
            self.control = data & 3
        elif addr == FREQ_ADDR:
            self.freq = data & MASK32
        elif addr == PHASE_ADDR:
            self.phase = (data & 0xFFFF) << 16

    def adjust(self, adj_freq, adj_phase):
        self.freq = (self.freq + adj_freq) & MASK32
        self.phase = (self.phase + ((adj_phase & 0xFFFF) << 16)) & MASK32

    def sample(self, x_i, x_q, frame):
        if self.control & 1 == 0:
            return
        ltem = self.control >> 1
        ratio = 4 if ltem else 32
        shift = 8 if ltem else 20
        k = self.phase >> 22
        self.phase = (self.phase + self.freq) & MASK32
        mixed = ((x_i * COS[k] + x_q * SIN[k]) >> 11, (x_q * COS[k] - x_i * SIN[k]) >> 11)
        for channel in range(2):
            stages = self.integrators[channel]
            value = mixed[channel]
            for n in range(4):
                stages[n] = signed(stages[n] + value, 34)
                value = stages[n]
        self.window_frame = self.window_frame or bool(frame)
        if self.count < ratio - 1:
            self.count += 1
            return
        self.count = 0
        result = []
        for channel in range(2):
            value = self.integrators[channel][3]
            for n in range(4):
                value, self.delays[channel][n] = signed(value - self.delays[channel][n], 34), value
            cic = signed(value >> shift, 16)
            history = self.history[channel]
            history.insert(0, cic)
            history.pop()
            total = sum(h * c for h, c in zip(FIR_TAPS, history))
            result.append(max(-32768, min(32767, total >> 9)))
        self.outputs.append((result[0], result[1], self.window_frame))
        self.window_frame = False


# ----------------------------------------------------------------------------
# Scenario builder
# ----------------------------------------------------------------------------

class Scenario:

    def __init__(self, name):
        self.name = name
        self.events = []
        self.reference = LaneReference()
        self.sessions = []
        self.session = None
        self.freq = 0

    def emit(self, gap, kind, a, b=0, c=0):
        self.events.append((gap, kind, a, b, c))

    def config(self, addr, data, gap=2):
        self.emit(gap, CONFIG, addr, data)
        self.reference.config(addr, data)
        if addr == FREQ_ADDR:
            self.freq = data & MASK32

    def readback(self, gap=3):
        self.emit(gap, READBACK, self.reference.freq, self.reference.control)

    def adjust(self, adj_freq, adj_phase, gap=1):
        self.emit(gap, ADJUST, adj_freq & MASK32, adj_phase & 0xFFFF)
        self.reference.adjust(adj_freq, adj_phase)
        self.freq = (self.freq + adj_freq) & MASK32
        if self.session is not None:
            self.session["adjustments"].append((len(self.session["i"]), adj_freq & MASK32, adj_phase & 0xFFFF))

    def start(self, mode, freq, phase, adjust_before=None):
        self.config(CTRL_ADDR, mode << 1, gap=DRAIN_CYCLES)
        self.config(FREQ_ADDR, freq)
        self.config(PHASE_ADDR, phase)
        if adjust_before is not None:
            self.adjust(*adjust_before, gap=2)
        self.session = {"mode": mode, "freq": self.freq, "phase": self.reference.phase,
                        "i": [], "q": [], "frame": [], "adjustments": []}
        self.config(CTRL_ADDR, (mode << 1) | 1)
        self.readback()
        self.sessions.append(self.session)

    # Re-enable without new NCO words, so the phase carries on from the last session
    def resume(self, mode):
        self.session = {"mode": mode, "freq": self.freq, "phase": self.reference.phase,
                        "i": [], "q": [], "frame": [], "adjustments": []}
        self.config(CTRL_ADDR, (mode << 1) | 1)
        self.readback()
        self.sessions.append(self.session)

    # A sample while the lane is disabled, which the lane ignores
    def ignored_sample(self, x_i, x_q, frame, gap):
        self.emit(gap, SAMPLE, x_i & 0xFFF, x_q & 0xFFF, int(frame))
        self.reference.sample(x_i, x_q, frame)

    def sample(self, x_i, x_q, frame, gap):
        self.emit(gap, SAMPLE, x_i & 0xFFF, x_q & 0xFFF, int(frame))
        self.reference.sample(x_i, x_q, frame)
        self.session["i"].append(x_i)
        self.session["q"].append(x_q)
        self.session["frame"].append(bool(frame))

    def stop(self):
        self.config(CTRL_ADDR, self.session["mode"] << 1, gap=DRAIN_CYCLES)
        self.readback()
        self.session = None

    def model_outputs(self):
        outputs = []
        for session in self.sessions:
            out_i, out_q, out_frame = scn_model.lane(
                session["i"], session["q"], session["frame"], session["freq"],
                session["mode"], session["adjustments"], phase=session["phase"])
            outputs += [(int(a), int(b), bool(c)) for a, b, c in zip(out_i, out_q, out_frame)]
        return outputs

    def write(self):
        expected = self.model_outputs()
        own = self.reference.outputs
        mismatches = sum(1 for a, b in zip(expected, own) if a != b) + abs(len(expected) - len(own))
        if mismatches:
            print(f"{self.name}: model and own reference differ in {mismatches} outputs")
        stimulus = ROOT / "tests" / "cases" / f"{self.name}.in"
        with stimulus.open("w") as handle:
            for gap, kind, a, b, c in self.events:
                handle.write(f"{gap} {kind} {a:x} {b:x} {c:x}\n")
        response = ROOT / "tests" / "cases" / f"{self.name}.out"
        with response.open("w") as handle:
            for out_i, out_q, frame in expected:
                handle.write(f"{out_i & 0xFFFF:04x} {out_q & 0xFFFF:04x} {int(frame)}\n")
        print(f"{self.name}: {len(self.events)} events, {len(expected)} outputs, "
              f"{mismatches} differences from own reference")
        return mismatches


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def tone(n, cycles_per_sample, amplitude, phase=0.0):
    angle = 2 * math.pi * cycles_per_sample * n + phase
    x_i = max(-2048, min(2047, round(amplitude * math.cos(angle))))
    x_q = max(-2048, min(2047, round(amplitude * math.sin(angle))))
    return x_i, x_q


def freq_word(cycles_per_sample):
    return round(cycles_per_sample * 2 ** 32) & MASK32


def frames_at(count, positions):
    marks = set(positions)
    return [n in marks for n in range(count)]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Tones at several NCO settings, one sample every 4 cycles
def case_tones():
    scenario = Scenario("lane_tones")
    settings = [
        (NBIOT, 0.0125, 0.0125, 3000, [0, 1000, 2217]),
        (NBIOT, -0.2, -0.2003, 3000, [0, 45, 1600]),
        (LTEM, 0.31, 0.3, 1200, [0, 1, 302, 700]),
        (LTEM, 0.0, 0.001, 1200, [5, 640]),
        (NBIOT, 0.49, -0.45, 2000, [0, 1024]),
    ]
    for mode, nco, carrier, count, strobes in settings:
        scenario.start(mode, freq_word(nco), 0x1234)
        frames = frames_at(count, strobes)
        for n in range(count):
            x_i, x_q = tone(n, carrier, 2000)
            scenario.sample(x_i, x_q, frames[n], gap=3)
            if n == count // 2 and mode == NBIOT:
                scenario.adjust(0x00012345, 0x4000, gap=1)
                scenario.readback(gap=3)
        scenario.stop()
    return scenario


# Random input and settings with irregular spacing
def case_random():
    scenario = Scenario("lane_random")
    rng = random.Random(7)
    for session in range(8):
        mode = session % 2
        count = 2500 if mode == NBIOT else 900
        before = (rng.getrandbits(32), rng.getrandbits(16)) if session % 3 == 0 else None
        scenario.start(mode, rng.getrandbits(32), rng.getrandbits(16), adjust_before=before)
        for n in range(count):
            frame = rng.random() < 0.004 or n == 0
            gap = rng.choice([3, 3, 3, 4, 5, 7, 12, 30])
            if rng.random() < 0.003 and n > 0:
                adjust_gap = rng.randint(0, 2)
                scenario.adjust(rng.getrandbits(32), rng.getrandbits(16), gap=adjust_gap)
                gap = max(gap - adjust_gap - 1, 2 - adjust_gap)
            scenario.sample(rng.randint(-2048, 2047), rng.randint(-2048, 2047), frame, gap)
        scenario.stop()
    return scenario


# Full-scale corners, where the CIC registers wrap
def case_full_scale():
    scenario = Scenario("lane_full_scale")
    patterns = [
        (NBIOT, 0, lambda n: (-2048, -2048)),
        (NBIOT, freq_word(0.25), lambda n: (2047, -2048)),
        (LTEM, 0, lambda n: (-2048, 2047)),
        (LTEM, freq_word(0.5), lambda n: (2047 if n % 2 else -2048, -2048 if n % 2 else 2047)),
        (NBIOT, freq_word(1 / 64), lambda n: (-2048 if (n // 32) % 2 else 2047, 2047)),
    ]
    for mode, nco, pattern in patterns:
        count = 2000 if mode == NBIOT else 800
        scenario.start(mode, nco, 0)
        for n in range(count):
            x_i, x_q = pattern(n)
            scenario.sample(x_i, x_q, n == 0, gap=3)
        scenario.stop()

    # The NCO holds while disabled and resumes at the same phase
    scenario.start(LTEM, 0x12345678, 0x0100)
    for n in range(600):
        scenario.sample(2047, 0, n == 0, gap=3)
    scenario.stop()
    for n in range(50):
        scenario.ignored_sample(-2048, 2047, n == 10, gap=3)
    scenario.resume(LTEM)
    for n in range(600):
        scenario.sample(2047, 0, False, gap=3)
    scenario.stop()
    return scenario


# ----------------------------------------------------------------------------
# Strobes inside decimation windows
# ----------------------------------------------------------------------------

# The CIC output spans its own window and the three before it, and the FIR
# output the CIC outputs of its own window and the six before it
SETTLE_OUTPUTS = 9


# A lane enabled late settles to the output of one that ran from the start
def check_settling():
    rng = random.Random(11)
    for mode in (NBIOT, LTEM):
        ratio = scn_model.DECIMATION[mode]
        skip = 20 * ratio
        count = skip + 40 * ratio
        unsettled = 0
        for trial in range(20):
            freq = rng.getrandbits(32)
            x_i = [rng.randint(-2048, 2047) for _ in range(count)]
            x_q = [rng.randint(-2048, 2047) for _ in range(count)]
            frames = [False] * count
            whole = scn_model.lane(x_i, x_q, frames, freq, mode)
            late = scn_model.lane(x_i[skip:], x_q[skip:], frames[skip:], freq, mode,
                                  phase=skip * freq)
            for k in range(len(late[0])):
                same = all(late[part][k] == whole[part][k + skip // ratio] for part in range(2))
                if k >= SETTLE_OUTPUTS and not same:
                    sys.exit(f"mode {mode} trial {trial}: output {k} after the enable not settled")
                if k == SETTLE_OUTPUTS - 1 and not same:
                    unsettled += 1
        if unsettled == 0:
            sys.exit(f"mode {mode}: output {SETTLE_OUTPUTS - 1} after the enable always settled")
        print(f"mode {mode}: settled from output {SETTLE_OUTPUTS} after the enable, "
              f"output {SETTLE_OUTPUTS - 1} differs in {unsettled} of 20 trials")


# Constant input with strobes at every position in a window. After settling
# every output must be the mixer level, and the output of the window holding
# a strobe must carry its flag.
def case_strobes():
    scenario = Scenario("lane_strobes")
    settings = [
        (LTEM, 804, 0, [2, 381, 702, 1003, 1300, 1605]),
        (LTEM, 2047, -2048, [1, 402, 803, 1200]),
        (NBIOT, 634, -1500, [396, 1281, 2271, 3216, 4160, 5125]),
        (NBIOT, -2048, 2047, [12, 1057, 2110, 3167, 4224]),
    ]
    for mode, x_i, x_q, strobes in settings:
        ratio = scn_model.DECIMATION[mode]
        count = 6000 if mode == NBIOT else 1800
        first = len(scenario.reference.outputs)
        for n in range(20):
            scenario.ignored_sample(-x_i, -x_q, n == 5, gap=3)
        scenario.start(mode, 0, 0)
        frames = frames_at(count, strobes)
        for n in range(count):
            scenario.sample(x_i, x_q, frames[n], gap=3)
        scenario.stop()

        level = ((x_i * 2047) >> 11, (x_q * 2047) >> 11)
        outputs = scenario.reference.outputs[first:]
        if len(outputs) != count // ratio:
            sys.exit(f"lane_strobes: {len(outputs)} outputs, expected {count // ratio}")
        for k, (out_i, out_q, flag) in enumerate(outputs):
            if k >= SETTLE_OUTPUTS and (out_i, out_q) != level:
                sys.exit(f"lane_strobes: output {k} is {out_i} {out_q}, expected {level[0]} {level[1]}")
            if flag != (k in {n // ratio for n in strobes}):
                sys.exit(f"lane_strobes: output {k} has frame flag {int(flag)}")
    return scenario


def main():
    check_settling()
    differences = 0
    for build in (case_tones, case_random, case_full_scale, case_strobes):
        differences += build().write()
    if differences:
        sys.exit("model and own reference disagree")


if __name__ == "__main__":
    main()

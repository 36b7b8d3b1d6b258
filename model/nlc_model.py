#!/usr/bin/env python3
# ============================================================================
# nlc_model.py
# Bit-exact cycle model of the Megrez-NLC core
# ============================================================================

import argparse
import math
import random
import sys

# Cycle n ends with rising edge n. Core.clock() takes the pins of cycle n and
# performs edge n; Core.pins() returns the outputs of the next cycle.

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LANES = 4
HOLD_FRAMES = 11
POWER_BITS = 50
POWER_LIMIT = (1 << 32) - 1
M_MIN = 8
M_MAX = 14

# Term k is (second-order product, third factor or None). Products index the
# history u0..u3 of the current sample.
TERM_TABLE = (
    ((0, 0), None),
    ((0, 0), 0),
    ((0, 1), None),
    ((0, 0), 1),
    ((0, 1), 1),
    ((0, 2), None),
    ((0, 0), 2),
    ((0, 1), 2),
    ((0, 3), None),
    ((0, 0), 3),
    ((0, 2), 2),
    ((0, 3), 3),
)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ring_length(terms):
    return 17 * terms + 81


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, terms, taps=(0, 0, 0, 0), step=0, leak=0, frames=8,
                 enable=0, from_ring=False):
        self.terms = terms
        self.taps = tuple(taps)
        self.step = step
        self.leak = leak
        self.m = min(M_MAX, max(M_MIN, frames))
        self.frames_written = frames
        self.enable = enable & ((1 << terms) - 1)
        self.from_ring = from_ring
        assert all(-32 <= h <= 31 for h in self.taps)
        assert 0 <= step <= 31 and 0 <= leak <= 15 and 0 <= frames <= 15

    def fields(self):
        return (self.taps, self.step, self.leak, self.m, self.enable)

    def enabled(self, k):
        return (self.enable >> k) & 1 == 1

    def write_word(self):
        word = 0
        for i, h in enumerate(self.taps):
            word |= (h & 0x3F) << (6 * i)
        word |= self.step << 24
        word |= self.leak << 29
        word |= self.frames_written << 33
        word |= self.enable << 37
        return word

    @classmethod
    def from_word(cls, terms, word):
        taps = [signed(word >> (6 * i), 6) for i in range(4)]
        return cls(terms, taps, (word >> 24) & 0x1F, (word >> 29) & 0xF,
                   (word >> 33) & 0xF, word >> 37, True)

    def delivered(self):
        return Config.from_word(self.terms, self.write_word())


class Ring:
    """Ring-domain configuration as the core's handshakes see it."""

    def __init__(self, terms, events=()):
        self.terms = terms
        self.events = sorted(events, key=lambda event: event[0])

    def config_after(self, strobe):
        config = Config(self.terms, from_ring=True)
        for index, kind, write in self.events:
            if index >= strobe:
                break
            if kind == "reset":
                config = Config(self.terms, from_ring=True)
            else:
                config = write.delivered()
        return config


# ----------------------------------------------------------------------------
# Basis terms and filters
# ----------------------------------------------------------------------------

def basis_words(previous_u, current_u, terms):
    """Basis words [k][lane] of a frame, from its u and the previous frame's."""
    history = list(previous_u) + list(current_u)
    words = [[0] * LANES for _ in range(terms)]
    for lane in range(LANES):
        position = LANES + lane
        u = [history[position - d] for d in range(4)]
        for k in range(terms):
            (a, b), third = TERM_TABLE[k]
            product = u[a] * u[b]
            if third is None:
                words[k][lane] = product >> 4
            else:
                words[k][lane] = (product * u[third]) >> 10
    return words


def fir(taps, window):
    h0, h1, h2, h3 = taps
    w = window
    return (h0 * (w[7] + w[0]) + h1 * (w[6] + w[1])
            + h2 * (w[5] + w[2]) + h3 * (w[4] + w[3]))


def ternary(value):
    return (value > 0) - (value < 0)


def raw_u(lanes):
    return [signed(sample, 12) >> 4 for sample in lanes]


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class Snapshot:
    def __init__(self, coef, power, sequence, status, strobe, last, first):
        self.coef = coef
        self.power = power
        self.sequence = sequence
        self.status = status
        self.strobe = strobe
        self.last = last
        self.first = first


class Core:
    def __init__(self, terms, ring=None):
        assert 4 <= terms <= 12
        self.terms = terms
        self.ring = ring or Ring(terms)
        self.edge = -1
        self.sync_first = True
        self.sync_second = True
        self.last_reset = None
        self.strobes = 0
        self.snapshots = []
        self.accumulated = []
        self.raw_ok = []
        self.cor_ok = []
        self.cor_frames = []
        self.basis = []
        self.previous_u = [0] * LANES
        self.clear()

    def clear(self):
        terms = self.terms
        self.pending = Config(terms)
        self.force = Config(terms)
        self.closing = Config(terms)
        self.count = 0
        self.hold = 0
        self.c4 = None
        self.c5_last = None
        self.c6 = None
        self.acc = [0] * terms
        self.acc_saturated = False
        self.power = 0
        self.coef = [0] * terms
        self.strobe = False
        self.sequence = 0

    def pins(self):
        if self.last_reset is None:
            return None
        return self.strobe, list(self.coef)

    # Reset synchronizer
    # Two flip-flops sample rst_n, and an edge acts as a reset edge while the
    # second one holds a low sample. The first reset edge is therefore the
    # third one that samples rst_n low, and the last is the second that
    # samples it high.
    def reset_edge(self, rst_n):
        active = not self.sync_second
        self.sync_second = self.sync_first
        self.sync_first = bool(rst_n)
        return active

    def clock(self, raw_valid, raw_lanes, cor_valid, cor_lanes, rst_n):
        self.edge += 1
        n = self.edge
        resetting = self.reset_edge(rst_n)

        # Input history
        u = raw_u(raw_lanes)
        self.basis.append(basis_words(self.previous_u, u, self.terms))
        self.previous_u = u
        self.raw_ok.append(bool(raw_valid) and not resetting)
        self.cor_ok.append(bool(cor_valid) and not resetting)
        self.cor_frames.append([signed(sample, 16) for sample in cor_lanes])

        if resetting:
            self.clear()
            self.last_reset = n
            return
        if self.last_reset is None:
            return

        # C7 coefficient register
        if self.c6 is not None:
            self.update(n)
        else:
            self.strobe = False

        # C6 dump
        self.c6 = None
        if self.c5_last is not None:
            self.dump()

        # C5 accumulate
        self.c5_last = None
        if self.c4 is not None:
            self.accumulate(*self.c4)

        # C4 count and boundary
        self.c4 = None
        if self.hold > 0:
            self.hold -= 1
        elif self.qualified(n - 4):
            self.count_frame(n - 4)

    def qualified(self, t):
        if t - 8 <= self.last_reset:
            return False
        return (self.cor_ok[t] and self.cor_ok[t - 1] and self.raw_ok[t - 6]
                and self.raw_ok[t - 7] and self.raw_ok[t - 8])

    def count_frame(self, t):
        config = self.force
        window = self.cor_frames[t - 1] + self.cor_frames[t]
        error = fir(config.taps, window) >> 7
        signs = [0] * self.terms
        for k in range(self.terms):
            if config.enabled(k):
                basis_window = self.basis[t - 7][k] + self.basis[t - 6][k]
                signs[k] = ternary(fir(config.taps, basis_window))
        first = self.count == 0
        last = self.count == (1 << config.m) - 1
        self.count = 0 if last else self.count + 1
        self.c4 = (error, signs, first, last, t, config)
        self.accumulated.append(t)
        if last:
            if self.pending.fields() != config.fields():
                self.hold = HOLD_FRAMES
            self.force = self.pending

    def accumulate(self, error, signs, first, last, t, config):
        if first:
            self.acc_saturated = False
            self.first_frame = t
        for k in range(self.terms):
            term = signs[k] * error
            total = term if first else self.acc[k] + term
            self.acc[k] = sat(total, 32)
            if self.acc[k] != total and config.enabled(k):
                self.acc_saturated = True
        square = error * error
        self.power = square if first else self.power + square
        assert self.power < 1 << POWER_BITS
        if last:
            self.c5_last = t

    def dump(self):
        closing = self.closing
        dumps = []
        for k in range(self.terms):
            dumps.append(sat(self.acc[k] >> closing.step, 16))
        mean = self.power >> closing.m
        limited = mean > POWER_LIMIT
        status = (1 if self.acc_saturated else 0) | (4 if limited else 0)
        status |= 8 if closing.from_ring else 0
        self.c6 = (dumps, min(mean, POWER_LIMIT), status, self.c5_last,
                   self.first_frame)

    def update(self, n):
        dumps, power, status, last, first = self.c6
        closing = self.closing
        for k in range(self.terms):
            if not closing.enabled(k):
                self.coef[k] = 0
                continue
            c = self.coef[k]
            leaked = c if closing.leak == 0 else c - (c >> closing.leak)
            total = leaked + dumps[k]
            self.coef[k] = sat(total, 16)
            if self.coef[k] != total:
                status |= 2
        self.strobe = True
        self.sequence = (self.sequence + 1) & 0xFF
        self.snapshots.append(Snapshot(list(self.coef), power, self.sequence,
                                       status, n + 1, last, first))
        self.closing = self.force
        self.strobes += 1
        self.pending = self.ring.config_after(self.strobes)


# ----------------------------------------------------------------------------
# Reference corrector
# ----------------------------------------------------------------------------

class Corrector:
    def __init__(self, terms):
        self.terms = terms
        self.previous_u = [0] * LANES

    def frame(self, raw_lanes, coef):
        """Corrected frame of a raw frame; call once per raw frame in order."""
        u = raw_u(raw_lanes)
        words = basis_words(self.previous_u, u, self.terms)
        self.previous_u = u
        corrected = []
        for lane in range(LANES):
            weighted = sum(coef[k] * words[k][lane] for k in range(self.terms))
            value = 16 * signed(raw_lanes[lane], 12) - (weighted >> 10)
            corrected.append(sat(value, 16))
        return corrected


# ----------------------------------------------------------------------------
# ADC model
# ----------------------------------------------------------------------------

# Five tones from 0.41 to 0.50 of the sample rate. Second-order products
# alias to 0.01 to 0.18 and third-order products spread from 0.23 upward, so
# the monitored band around 0.18 holds distortion and no signal.
SIGNAL_TONES = (0.4093, 0.4652, 0.4761, 0.4868, 0.4955)
SIGNAL_AMPLITUDE = 0.18
NOISE_RMS = 0.35 / 2048

# Distortion of the sampled value v(j) = x(j) + a2 x^2 + a3 x^3
# + b1 x(j) x(j-1) + b2 x(j)^2 x(j-1), in units of full scale.
ADC_A2 = 0.030
ADC_A3 = -0.040
ADC_B1 = 0.020
ADC_B2 = 0.030

# The taps sum to zero, so DC, large in every even-order term, is rejected
# exactly. The gain peaks at 84 near 0.18 of the sample rate and stays below
# 0.27 from 0.40 to 0.50, where the signal lies. The set came from a search
# over all 6-bit taps with a zero sum for the best ratio of the weakest gain
# from 0.14 to 0.24 to the strongest from 0.40 to 0.50.
WORKLOAD_TAPS = (6, 16, 4, -26)
WORKLOAD_STEP = 4


def adc_samples(count, seed):
    generator = random.Random(seed)
    phases = [generator.random() * 2 * math.pi for _ in SIGNAL_TONES]
    samples = []
    previous = 0.0
    for j in range(count):
        x = sum(SIGNAL_AMPLITUDE * math.cos(2 * math.pi * f * j + p)
                for f, p in zip(SIGNAL_TONES, phases))
        x += NOISE_RMS * (sum(generator.random() for _ in range(12)) - 6.0)
        v = (x + ADC_A2 * x * x + ADC_A3 * x ** 3 + ADC_B1 * x * previous
             + ADC_B2 * x * x * previous)
        previous = x
        samples.append(max(-2048, min(2047, math.floor(2048 * v + 0.5))))
    return samples


def adc_frames(cycles, seed):
    samples = adc_samples(LANES * cycles, seed)
    return [samples[LANES * n:LANES * n + LANES] for n in range(cycles)]


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def pack_raw(lanes):
    return [sample & 0xFFF for sample in lanes]


def pack_cor(lanes):
    return [sample & 0xFFFF for sample in lanes]


class Loop:
    """Core and reference corrector stepped one cycle at a time.

    With cor_frames None the corrector closes the loop from the coefficients
    on the pins, otherwise cor_frames[n] is driven in cycle n.
    """

    def __init__(self, terms, ring=None, cor_frames=None):
        self.terms = terms
        self.core = Core(terms, ring)
        self.corrector = Corrector(terms)
        self.closed = cor_frames is None
        self.cor_frames = [] if self.closed else cor_frames
        self.raw_frames = []
        self.outputs = []

    def step(self, raw_lanes, raw_valid, cor_valid, rst_n):
        n = len(self.outputs)
        pins = self.core.pins()
        self.outputs.append(pins)
        self.raw_frames.append(raw_lanes)
        if self.closed:
            coef = pins[1] if pins is not None else [0] * self.terms
            source = self.raw_frames[n - 6] if n >= 6 else [0] * LANES
            self.cor_frames.append(self.corrector.frame(source, coef))
        self.core.clock(raw_valid, pack_raw(raw_lanes), cor_valid,
                        pack_cor(self.cor_frames[n]), rst_n)


def run(terms, raw_frames, raw_valid, cor_valid, rst_n, ring=None,
        cor_frames=None):
    """Run the core cycle by cycle.

    Returns (core, cor_frames, outputs), where outputs[n] is the pins of
    cycle n or None where undefined.
    """
    loop = Loop(terms, ring, cor_frames)
    for n in range(len(raw_frames)):
        loop.step(raw_frames[n], raw_valid[n], cor_valid[n], rst_n[n])
    return loop.core, loop.cor_frames, loop.outputs


def workload_config(terms, step):
    return Config(terms, WORKLOAD_TAPS, step=step, leak=0, frames=8,
                  enable=(1 << terms) - 1)


def workload(terms, cycles, step, seed=1):
    ring = Ring(terms, [(0, "write", workload_config(terms, step))])
    raw = adc_frames(cycles, seed)
    ones = [1] * cycles
    rst_n = [0] * 24 + [1] * (cycles - 24)
    return run(terms, raw, ones, ones, rst_n, ring)


# ----------------------------------------------------------------------------
# Loop gain and stability margin
# ----------------------------------------------------------------------------

def loop_gain(terms, taps, raw_frames):
    """Matrix G(k, j) = mean of sign(fb_k) fb_j over the frames."""
    import numpy
    previous = [0] * LANES
    basis = []
    for frame in raw_frames:
        u = raw_u(pack_raw(frame))
        basis.append(basis_words(previous, u, terms))
        previous = u
    filtered = numpy.zeros((len(basis) - 1, terms))
    for n in range(1, len(basis)):
        for k in range(terms):
            filtered[n - 1, k] = fir(taps, basis[n - 1][k] + basis[n][k])
    signs = numpy.sign(filtered)
    return signs.T @ filtered / len(filtered)


def spectral_radius(lam, delta, keep):
    import numpy
    roots = numpy.roots([1.0, -(keep - lam * (1 - delta)), lam * delta])
    return max(abs(roots))


def gain_margin(eigenvalues, delta, keep):
    worst = float("inf")
    for lam in eigenvalues:
        low, high = 0.0, 1.0
        while spectral_radius(high * lam, delta, keep) < 1 and high < 1e6:
            high *= 2
        for _ in range(60):
            middle = 0.5 * (low + high)
            if spectral_radius(middle * lam, delta, keep) < 1:
                low = middle
            else:
                high = middle
        worst = min(worst, low)
    return worst


def phase_margin(lam, delta, keep):
    import numpy
    best = None
    for omega in numpy.linspace(1e-4, math.pi, 200001):
        z = numpy.exp(-1j * omega)
        value = lam * ((1 - delta) * z + delta * z * z) / (1 - keep * z)
        if abs(value) <= 1:
            best = 180 + math.degrees(numpy.angle(value))
            best = best - 360 if best > 180 else best
            break
    return best


def loop_eigenvalues(terms, step, m, cycles=16384, seed=2):
    import numpy
    raw = adc_frames(cycles, seed)
    g = loop_gain(terms, WORKLOAD_TAPS, raw)
    mu = 2.0 ** (m - 17 - step)
    return sorted(numpy.linalg.eigvals(mu * g), key=lambda lam: -abs(lam))


def margin(eigenvalues, leak, m, latency):
    keep = 1.0 - (2.0 ** -leak if leak else 0.0)
    delta = min(1.0, (latency - 0.5) / (1 << m))
    return {
        "delta": delta,
        "radius": [spectral_radius(lam, delta, keep) for lam in eigenvalues],
        "gain_margin": gain_margin(eigenvalues, delta, keep),
        "phase_margin": phase_margin(eigenvalues[0], delta, keep),
    }


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def command_margin(arguments):
    step = arguments.step
    eigenvalues = loop_eigenvalues(arguments.terms, step, 8)
    print(f"terms {arguments.terms}  taps {WORKLOAD_TAPS}  step {step}  "
          f"leak 0  m 8")
    print("loop eigenvalues  "
          + " ".join(f"{lam.real:.4g}" for lam in eigenvalues))
    if min(lam.real for lam in eigenvalues) <= 0:
        print("unstable: an eigenvalue has no positive real part")
        return 1
    stable = True
    for latency in (8, 9, 256):
        figures = margin(eigenvalues, 0, 8, latency)
        gm = figures["gain_margin"]
        stable = stable and (latency > 9 or gm > 1)
        phase = figures["phase_margin"]
        phase = "none" if phase is None else f"{phase:.1f} deg"
        print(f"latency {latency:3d}  delta {figures['delta']:.4f}  "
              f"gain margin {gm:.2f} ({20 * math.log10(gm):.1f} dB)  "
              f"phase margin {phase}  "
              f"pole radius {figures['radius'][0]:.3f} largest "
              f"{max(figures['radius']):.5f} smallest")
    if not stable:
        print("unstable at the specified latency")
    return 0 if stable else 1


def command_workload(arguments):
    step = arguments.step
    core, _, _ = workload(arguments.terms, arguments.cycles, step)
    for snap in core.snapshots:
        coef = " ".join(f"{c:6d}" for c in snap.coef)
        print(f"{snap.sequence:3d} {snap.strobe:7d} {snap.power:10d} "
              f"{snap.status:x}  {coef}")
    return 0


def command_response(arguments):
    for index in range(26):
        f = index * 0.02
        gain = sum(WORKLOAD_TAPS[i] * 2 * math.cos(2 * math.pi * f * (3.5 - i))
                   for i in range(4))
        print(f"{f:.2f} {gain:8.2f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Megrez-NLC reference model")
    parser.add_argument("command", choices=("margin", "workload", "response"))
    parser.add_argument("--terms", type=int, default=10)
    parser.add_argument("--cycles", type=int, default=8192)
    parser.add_argument("--step", type=int, default=WORKLOAD_STEP)
    arguments = parser.parse_args()
    commands = {"margin": command_margin, "workload": command_workload,
                "response": command_response}
    return commands[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())

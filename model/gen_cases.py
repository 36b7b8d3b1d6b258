#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Testbench case generator from the reference model
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nlc_model as model
from nlc_model import Config, Ring

WORKLOAD_STEP = model.WORKLOAD_STEP

# reset_slow ring period over nominal
SLOW_FACTOR = 3

# Cycles added to the minimum core reset
RESET_MARGIN = 2

# A write is in force after two more updates, and three run under it
TAIL_UPDATES = 5


# ----------------------------------------------------------------------------
# Ring timing
# ----------------------------------------------------------------------------

def ring_ratio(clock_period, ring_period):
    """Ring period in whole clk periods, rounded up."""
    return math.ceil(round(ring_period / clock_period, 6))


class Timing:
    """Cycle counts for a ring period of at most `ratio` clk periods."""

    def __init__(self, terms, ratio):
        self.ratio = ratio
        self.core_reset = 8 + 4 * ratio + RESET_MARGIN
        self.ring_reset = 4 * ratio + 4

        # The copy of a handshake comes at most 3 ring periods after req,
        # which rises within two cycles of the strobe.
        self.window_delay = max(128, 16 + 4 * ratio)
        self.window_length = max(32, 3 * ratio)
        self.handshake = 10 + 6 * ratio

        # A full shift after the previous update, or after a ring reset and
        # the three ring edges its synchronizer takes to let go
        ring = model.ring_length(terms)
        self.spacing = {
            "write": (ring + 1) * ratio + self.window_length,
            "reset": (ring + 8) * ratio + self.window_length + 4,
        }


# ----------------------------------------------------------------------------
# Case container
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, terms, timing, cycles, seed, closed,
                 description):
        self.name = name
        self.terms = terms
        self.timing = timing
        self.cycles = cycles
        self.closed = closed
        self.description = description
        self.random = random.Random(seed)
        self.raw = model.adc_frames(cycles, seed)
        self.raw_valid = [1] * cycles
        self.cor_valid = [1] * cycles
        low = timing.core_reset
        self.rst_n = [0] * low + [1] * (cycles - low)
        self.cor = None
        self.events = []

    def write(self, strobe, config):
        self.events.append((strobe, "write", config))

    def ring_reset(self, strobe):
        self.events.append((strobe, "reset", None))

    def reset(self, start, length=None):
        length = length or self.timing.core_reset
        for n in range(start, min(self.cycles, start + length)):
            self.rst_n[n] = 0

    def scramble(self):
        # Data under a low valid bit is replaced by noise so that a block
        # which uses it cannot match.
        for n in range(self.cycles):
            if not self.raw_valid[n]:
                self.raw[n] = [self.random.randrange(-2048, 2048)
                               for _ in range(model.LANES)]

    def simulate(self):
        ring = Ring(self.terms, self.events)
        cor = None if self.closed else self.cor
        core, cor, outputs = model.run(self.terms, self.raw, self.raw_valid,
                                       self.cor_valid, self.rst_n, ring, cor)
        if self.closed:
            for n in range(self.cycles):
                if not self.cor_valid[n]:
                    cor[n] = [self.random.randrange(-32768, 32768)
                              for _ in range(model.LANES)]
        self.cor = cor
        self.core = core
        self.outputs = outputs
        return core

    def trim(self, updates):
        # End once the handshake of update `updates` is over
        core = self.simulate()
        if len(core.snapshots) < updates:
            raise SystemExit(f"{self.name}: {len(core.snapshots)} updates in "
                             f"{self.cycles} cycles, {updates} wanted")
        end = core.snapshots[updates - 1].strobe + self.timing.handshake + 16
        self.cycles = end
        for name in ("raw", "raw_valid", "cor_valid", "rst_n"):
            setattr(self, name, getattr(self, name)[:end])
        if not self.closed:
            self.cor = self.cor[:end]


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def all_terms(terms):
    return (1 << terms) - 1


def workload_config(terms, step=WORKLOAD_STEP, frames=8, taps=None,
                    enable=None, leak=0):
    return Config(terms, taps or model.WORKLOAD_TAPS, step=step, leak=leak,
                  frames=frames,
                  enable=all_terms(terms) if enable is None else enable)


def open_loop(case, extra=None):
    # Uncorrected stream, raw frame t-6 scaled to 16 bits, plus an optional
    # in-band component per sample.
    case.cor = []
    for n in range(case.cycles):
        source = case.raw[n - 6] if n >= 6 else [0] * model.LANES
        frame = []
        for lane in range(model.LANES):
            value = 16 * source[lane]
            if extra is not None:
                value += extra(model.LANES * n + lane)
            frame.append(model.sat(value, 16))
        case.cor.append(frame)


def strobe_cycles(core):
    return [snap.strobe for snap in core.snapshots]


def next_event(case, after):
    """First strobe index whose event window lies a full event spacing after
    the window of the event at strobe `after`."""
    kind = next(kind for index, kind, _ in case.events if index == after)
    spacing = case.timing.spacing[kind]
    strobes = strobe_cycles(case.simulate())
    for index in range(after + 1, len(strobes) + 1):
        if strobes[index - 1] - strobes[after - 1] >= spacing:
            return index
    raise SystemExit(f"{case.name}: no strobe {spacing} cycles after strobe "
                     f"{after} in {case.cycles} cycles")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(terms, timing):
    case = Case("workload", terms, timing, 7400, 11, True,
                "closed loop on the ADC model, no gaps")
    case.write(0, workload_config(terms))
    return case


def case_gaps(terms, timing):
    case = Case("gaps", terms, timing, 6600, 12, True,
                "bursts of invalid frames on the raw stream, then on the "
                "corrected stream, then one on the last frame of an "
                "accumulation on each")
    case.write(0, workload_config(terms))
    length = 1
    for start in range(700, 3100, 160):
        for n in range(start, start + length):
            case.raw_valid[n] = 0
        length = length % 9 + 1
    for start in range(3300, 5700, 160):
        for n in range(start, start + length):
            case.cor_valid[n] = 0
        length = length % 9 + 1

    # Single gaps aimed at the pair that would close an accumulation
    core = case.simulate()
    last = next(snap.last for snap in core.snapshots if snap.last > 5800)
    case.cor_valid[last] = 0
    core = case.simulate()
    last = next(snap.last for snap in core.snapshots if snap.last > last + 64)
    case.raw_valid[last - 6] = 0
    case.scramble()
    return case


def case_valids(terms, timing):
    case = Case("valids", terms, timing, 5000, 13, True,
                "random independent raw and corrected valid bits")
    case.write(0, workload_config(terms))
    for n in range(timing.core_reset, case.cycles):
        case.raw_valid[n] = int(case.random.random() < 0.9)
        case.cor_valid[n] = int(case.random.random() < 0.9)
    case.scramble()
    return case


def case_cfg_mid(terms, timing):
    cycles = 4000 + 2 * timing.spacing["write"]
    case = Case("cfg_mid", terms, timing, cycles, 14, True,
                "taps and enables changed by writes in mid-accumulation")
    even = sum(1 << k for k in range(0, terms, 2))
    case.write(0, workload_config(terms))
    case.write(4, workload_config(terms, taps=(3, 8, 2, -13), enable=even))
    last = next_event(case, 4)
    case.write(last, workload_config(terms, taps=(7, 18, 4, -29)))
    case.trim(last + TAIL_UPDATES)
    return case


def case_cfg_boundary(terms, timing):
    cycles = 5000 + 2 * timing.spacing["write"]
    case = Case("cfg_boundary", terms, timing, cycles, 15, False,
                "step, leak and m changed at a boundary, open loop")
    open_loop(case)
    case.write(0, workload_config(terms, step=3))
    case.write(4, workload_config(terms, step=5, leak=2, frames=9))
    last = next_event(case, 4)
    case.write(last, workload_config(terms, step=1, leak=4, frames=8))
    case.trim(last + TAIL_UPDATES)
    return case


def case_cfg_twice(terms, timing):
    # The accumulation between the two writes must outlast a full shift, so
    # m is raised for it and the step with it to keep the loop gain.
    shift = timing.spacing["write"] - model.HOLD_FRAMES
    frames = max(9, math.ceil(math.log2(shift)))
    case = Case("cfg_twice", terms, timing, 3000 + 3 * (1 << frames), 16,
                True, "configuration changed at two boundaries in a row")
    case.write(0, workload_config(terms, step=WORKLOAD_STEP + frames - 8,
                                  frames=frames))
    case.write(2, workload_config(terms, taps=(5, 13, 3, -21),
                                  enable=all_terms(terms) & ~2))
    case.write(3, workload_config(terms, taps=(7, 18, 4, -29), leak=6))
    case.trim(3 + TAIL_UPDATES)
    return case


def case_cfg_same(terms, timing):
    cycles = 3000 + 2 * timing.spacing["write"]
    case = Case("cfg_same", terms, timing, cycles, 17, True,
                "rewrites of the configuration in force, m given as 3 and 0")
    case.write(0, workload_config(terms, frames=3))
    case.write(3, workload_config(terms, frames=8))
    last = next_event(case, 3)
    case.write(last, workload_config(terms, frames=0))
    case.trim(last + TAIL_UPDATES)
    return case


def case_m8_m14(terms, timing):
    case = Case("m8_m14", terms, timing, 17300, 18, False,
                "the same error level at m = 8 and m = 14, open loop")

    def interferer(j):
        return round(1500 * math.cos(2 * math.pi * 0.171 * j))

    open_loop(case, interferer)
    case.write(0, workload_config(terms, step=8, leak=2))
    case.write(1, workload_config(terms, step=14, leak=2, frames=15))
    return case


def case_saturation(terms, timing):
    case = Case("saturation", terms, timing, 3700, 19, False,
                "full-scale error, power limit and saturation of both signs")
    open_loop(case)
    for n in range(case.cycles):
        if n < 1150:
            case.cor[n] = [-32768] * model.LANES
        elif n < 2100:
            case.cor[n] = [32767] * model.LANES
        elif n < 2900:
            case.cor[n] = [-32768] * model.LANES
    full = (-32, -32, -32, -32)
    case.write(0, workload_config(terms, taps=full, step=0))
    case.write(4, workload_config(terms, taps=full, step=10, leak=1))
    return case


def replay(case, core):
    """Drive the pins of an open-loop case into `core`."""
    loop = model.Loop(case.terms, core.ring, case.cor)
    loop.core = core
    for n in range(case.cycles):
        loop.step(case.raw[n], case.raw_valid[n], case.cor_valid[n],
                  case.rst_n[n])
    return core


class SumRecorder(model.Core):
    """Core that keeps the correlator sums of every dump."""

    def clear(self):
        super().clear()
        self.sums = []

    def dump(self):
        self.sums.append(list(self.acc))
        super().dump()


# Terms switched off once their coefficients sit at opposite limits
SWITCHED_OFF = (0, 1)


def case_saturation_off(terms, timing):
    case = Case("saturation_off", terms, timing, 4000, 24, False,
                "terms 0 and 1 disabled after saturating, error reversed")
    open_loop(case)
    full = (-32, -32, -32, -32)
    enable = all_terms(terms) & ~sum(1 << k for k in SWITCHED_OFF)
    case.write(0, workload_config(terms, taps=full, step=0))
    case.write(2, workload_config(terms, taps=full, step=0, frames=10,
                                  enable=enable))

    # The error turns over between the fourth accumulation and the fifth,
    # the first with the terms off, so the enabled coefficients leave their
    # limits at update 5.
    core = case.simulate()
    turn = core.snapshots[3].last + 1
    for n in range(case.cycles):
        case.cor[n] = [-32768 if n < turn else 32767] * model.LANES
    case.trim(6)

    # A disabled correlator is not clocked, so it still holds the fourth
    # sum at update 5. Taken with its old coefficient, that sum overflows
    # the coefficient stage, which must not show in status bit 1.
    core = replay(case, SumRecorder(terms, Ring(terms, case.events)))
    before, closing = core.snapshots[3], core.snapshots[4]
    if closing.status & 2:
        raise SystemExit("saturation_off: an enabled coefficient saturates "
                         "at update 5")
    for k in SWITCHED_OFF:
        total = before.coef[k] + model.sat(core.sums[3][k], 16)
        if model.sat(total, 16) == total or closing.coef[k] != 0:
            raise SystemExit(f"saturation_off: term {k} would not overflow "
                             f"at update 5")
    return case


# Raw samples at the negative limit give u = -128, so every basis word is
# 1024 for a second-order term and -2048 for a third-order one. With taps of
# -32 the filtered second-order terms are negative and the third-order ones
# positive in every frame.
FULL_RAW = -2048
FULL_TAPS = (-32, -32, -32, -32)
FULL_STEP = 16
FULL_FRAMES = 14


def case_full_scale(terms, timing):
    frames = 1 << FULL_FRAMES
    case = Case("full_scale", terms, timing, 2 * frames + 1600, 26, False,
                "e = 2^16 and then -(2^16 - 2) through whole m = 14 "
                "accumulations, so the sums reach +-2^30")
    case.raw = [[FULL_RAW] * model.LANES for _ in range(case.cycles)]
    open_loop(case)
    case.write(0, workload_config(terms, taps=FULL_TAPS, step=FULL_STEP,
                                  frames=FULL_FRAMES))

    # The corrected stream turns to the positive limit after the third
    # accumulation. One invalid corrected frame keeps the two pairs whose
    # windows straddle the turn out of the sums.
    core = case.simulate()
    turn = core.snapshots[2].last + 1
    for n in range(turn, case.cycles):
        case.cor[n] = [32767] * model.LANES
    case.cor_valid[turn] = 0
    case.trim(4)

    # Both accumulations must hold every frame at full scale
    core = replay(case, SumRecorder(terms, Ring(terms, case.events)))
    positive = frames * (1 << 16)
    negative = frames * -((1 << 16) - 2)
    for k in range(terms):
        sign = -1 if model.TERM_TABLE[k][1] is None else 1
        if core.sums[2][k] != sign * positive or \
                core.sums[3][k] != sign * negative:
            raise SystemExit(f"full_scale: term {k} sums "
                             f"{core.sums[2][k]} and {core.sums[3][k]}")
    print(f"full_scale     sums {positive} and {negative}, power "
          f"{core.snapshots[2].power} and {core.snapshots[3].power}, "
          f"status {core.snapshots[2].status} and {core.snapshots[3].status}")
    return case


def case_terms_alone(terms, timing):
    cycles = 3000 + (terms - 1) * (timing.spacing["write"] + 300)
    case = Case("terms_alone", terms, timing, cycles, 20, True,
                "every term enabled alone in turn")
    case.write(0, workload_config(terms, enable=1))
    index = 1
    for k in range(1, terms):
        if k > 1:
            index = next_event(case, index)
        case.write(index, workload_config(terms, enable=1 << k))
    case.trim(index + TAIL_UPDATES)
    return case


def case_enable_late(terms, timing):
    case = Case("enable_late", terms, timing, 3900, 21, True,
                "term 3 enabled from the reset state, another in mid-run")
    case.write(0, workload_config(terms, enable=1 << 3))
    second = 7 if terms > 7 else (terms - 1 if terms > 4 else 1)
    case.write(6, workload_config(terms, enable=(1 << 3) | (1 << second)))
    return case


class ZeroSignCore(model.Core):
    """Core that lists the frames on which a filtered term is exactly zero
    and gives such a term the sign `zero_sign`."""

    def __init__(self, terms, ring, zero_sign=0):
        super().__init__(terms, ring)
        self.zero_sign = zero_sign
        self.enabled_frames = [[] for _ in range(terms)]
        self.zero_frames = [[] for _ in range(terms)]

    def count_frame(self, t):
        super().count_frame(t)
        signs, config = self.c4[1], self.c4[5]
        for k in range(self.terms):
            if not config.enabled(k):
                continue
            self.enabled_frames[k].append(t)
            if signs[k] == 0:
                self.zero_frames[k].append(t)
                signs[k] = self.zero_sign


# Raw samples from -31 to 15 give u from -2 to 0. Every second-order product
# is then 0 to 4, so its basis word is zero, while a third-order word is 0
# or -1.
QUIET_RAW = (-31, 15)

# A quarter-rate tone is the same in every filter window, so it shifts e by
# a constant, about -30 with the workload taps.
QUIET_TONE = (48, -48, -48, 48)
QUIET_STEP = 2
QUIET_UPDATES = 8


def case_quiet(terms, timing):
    case = Case("quiet", terms, timing, 3000, 25, False,
                "raw samples from -31 to 15, so the second-order terms "
                "filter to zero, and a biased error, open loop")
    low, high = QUIET_RAW
    case.raw = [[case.random.randint(low, high) for _ in range(model.LANES)]
                for _ in range(case.cycles)]
    open_loop(case, lambda j: QUIET_TONE[j % model.LANES])
    case.write(0, workload_config(terms, step=QUIET_STEP))
    case.trim(QUIET_UPDATES)

    # Every second-order term must filter to exactly zero on each frame it
    # accumulates, and a block that took such a zero as positive must end
    # every update from then on with another coefficient.
    right = replay(case, ZeroSignCore(terms, Ring(terms, case.events)))
    wrong = replay(case, ZeroSignCore(terms, Ring(terms, case.events), 1))
    closed = right.snapshots[-1].last
    zero_terms = [k for k in range(terms) if model.TERM_TABLE[k][1] is None]
    moves = []
    for k in zero_terms:
        frames = [t for t in right.enabled_frames[k] if t <= closed]
        zeros = [t for t in right.zero_frames[k] if t <= closed]
        if not frames or zeros != frames:
            raise SystemExit(f"quiet: term {k} filters to nonzero on "
                             f"{len(frames) - len(zeros)} of {len(frames)} "
                             f"frames")
        for good, bad in zip(right.snapshots, wrong.snapshots):
            if good.last < frames[0]:
                continue
            if good.coef[k] == bad.coef[k]:
                raise SystemExit(f"quiet: zero as positive gives term {k} "
                                 f"the same coefficient at update "
                                 f"{good.sequence}")
            moves.append(bad.coef[k] - good.coef[k])

    others = [len([t for t in right.zero_frames[k] if t <= closed])
              for k in range(terms) if k not in zero_terms]
    print(f"quiet          terms {zero_terms} zero on all {len(frames)} "
          f"frames, the others on {others}, zero as positive moves them "
          f"by {min(moves, key=abs)} to {max(moves, key=abs)}")
    return case


# Offsets from the C4 edge that counts the last frame to the first edge at
# which the reset acts, and the cycles added to the minimum reset length.
RESET_PLAN = ((0, 0), (1, 0), (2, 0), (3, 16), (4, 0), (9, 0))


def case_reset_mid(terms, timing):
    cycles = 11000 + 8 * timing.core_reset + timing.spacing["reset"]
    case = Case("reset_mid", terms, timing, cycles, 22, True,
                "core resets around an update and a ring reset in mid-run")
    case.write(0, workload_config(terms))

    # Core resets, each aimed at the fourth update after the previous one
    target = 4
    for offset, extra in RESET_PLAN:
        core = case.simulate()
        last_edge = core.snapshots[target - 1].strobe - 4
        case.reset(last_edge + offset - 2, timing.core_reset + extra)
        target += 4

    # Ring reset, a core reset inside its window, then the write back
    core = case.simulate()
    ring_strobe = target - 1
    case.ring_reset(ring_strobe)
    window = core.snapshots[ring_strobe - 1].strobe + timing.window_delay
    case.reset(window + 16)
    last = next_event(case, ring_strobe)
    case.write(last, workload_config(terms))
    case.trim(last + TAIL_UPDATES)
    return case


def sweep_offsets(timing):
    """First reset edges after the strobe cycle, up to the end of the
    handshake: every cycle on a ring of up to 16 clk periods, else the first
    four cycles and then a third of the ring period apart."""
    if timing.ratio <= 16:
        return list(range(timing.handshake + 1))
    step = timing.ratio // 3
    offsets = list(range(4)) + list(range(4, timing.handshake, step))
    return offsets + [timing.handshake]


def case_reset_slow(terms, timing):
    offsets = sweep_offsets(timing)
    cycles = 2000 + len(offsets) * (timing.core_reset + timing.handshake + 400)
    case = Case("reset_slow", terms, timing, cycles, 23, True,
                "core resets of the minimum length at every phase of a "
                "handshake on a slow ring clock")
    case.write(0, workload_config(terms))

    # One pass. Each reset is aimed at the handshake of the first update
    # after the previous reset, the first one at update 3, which carries
    # coefficients under the written configuration. The last accumulate on
    # edge n means the strobe in cycle n + 3, and rst_n low from line n + 1
    # gives the first reset edge n + 3.
    loop = model.Loop(terms, Ring(terms, case.events))
    target = 3
    pending = list(offsets)
    for n in range(case.cycles):
        loop.step(case.raw[n], case.raw_valid[n], case.cor_valid[n],
                  case.rst_n[n])
        core = loop.core
        if (pending and core.c5_last is not None
                and len(core.snapshots) == target - 1):
            case.reset(n + 1 + pending.pop(0))
            target += 1
    if pending:
        raise SystemExit(f"reset_slow: {len(pending)} resets did not fit in "
                         f"{case.cycles} cycles")
    case.trim(target + 3)
    return case


CASES = (case_workload, case_gaps, case_valids, case_cfg_mid,
         case_cfg_boundary, case_cfg_twice, case_cfg_same, case_m8_m14,
         case_saturation, case_saturation_off, case_full_scale,
         case_terms_alone,
         case_enable_late, case_quiet, case_reset_mid)
SLOW_CASES = (case_reset_slow,)


# ----------------------------------------------------------------------------
# Checks on the ring schedule
# ----------------------------------------------------------------------------

def reset_between(case, first, last):
    return any(not case.rst_n[n] for n in range(max(0, first), last))


def event_windows(case):
    timing = case.timing
    strobes = strobe_cycles(case.core)
    windows = []
    for index, kind, config in case.events:
        if index == 0:
            windows.append(0)
            continue
        if index + 1 > len(strobes):
            raise SystemExit(f"{case.name}: no strobe {index + 1} after the "
                             f"event at strobe {index}")
        windows.append(strobes[index - 1] + timing.window_delay)
    later = [(kind, w) for (index, kind, _), w in zip(case.events, windows)
             if index]
    for (kind, before), (_, after) in zip(later, later[1:]):
        if after - before < timing.spacing[kind]:
            raise SystemExit(f"{case.name}: ring events at cycles {before} "
                             f"and {after} are closer than "
                             f"{timing.spacing[kind]}")
    for (index, _, _), w in zip(case.events, windows):
        if index and strobes[index] < w + timing.window_length:
            raise SystemExit(f"{case.name}: strobe {index + 1} falls inside "
                             f"the window of the event at strobe {index}")
    return windows


def check_handshakes(case, windows):
    """Refuse a case in which a handshake may still run at the boundary that
    takes its configuration, since the model loads it at the strobe."""
    timing = case.timing
    strobes = strobe_cycles(case.core)
    starts = list(strobes)

    # A ring reset holds off the next copy until its synchronizer lets go
    for (index, kind, _), window in zip(case.events, windows):
        if kind == "reset" and index < len(strobes):
            release = (window + timing.window_length + timing.ring_reset
                       + 2 * timing.ratio)
            starts[index] = max(starts[index], release)

    for j in range(len(strobes) - 1):
        boundary = strobes[j + 1] - 4
        if reset_between(case, strobes[j] - 8, strobes[j + 1]):
            continue
        if starts[j] + timing.handshake >= boundary:
            raise SystemExit(f"{case.name}: the handshake of update {j + 1} "
                             f"from cycle {starts[j]} may last until "
                             f"{starts[j] + timing.handshake}, past the "
                             f"boundary at {boundary}")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(command, case, what):
    return (f"// Generated by model/gen_cases.py from the reference model, "
            f"do not edit\n"
            f"// {command}\n"
            f"// {case.name} (K = {case.terms}, ring period up to "
            f"{case.timing.ratio} clk periods): {case.description}\n"
            f"// {what}\n")


def input_word(case, n):
    word = 0
    for lane in range(model.LANES):
        word |= (case.cor[n][lane] & 0xFFFF) << (16 * lane)
        word |= (case.raw[n][lane] & 0xFFF) << (64 + 12 * lane)
    word |= case.cor_valid[n] << 112
    word |= case.raw_valid[n] << 113
    word |= case.rst_n[n] << 114
    return word


def output_word(terms, pins):
    strobe, coef = pins
    word = 0
    for k in range(terms):
        word |= (coef[k] & 0xFFFF) << (16 * k)
    return word | (int(strobe) << (16 * terms))


def snapshot_word(terms, snap):
    base = 16 * terms
    word = 0
    for k in range(terms):
        word |= (snap.coef[k] & 0xFFFF) << (16 * k)
    word |= snap.power << base
    word |= snap.sequence << (base + 32)
    word |= snap.status << (base + 40)
    word |= snap.strobe << (base + 44)
    word |= snap.last << (base + 76)
    word |= snap.first << (base + 108)
    return word


def write_case(case, directory, command):
    terms = case.terms
    windows = event_windows(case)
    check_handshakes(case, windows)
    out_digits = 4 * terms + 1
    snap_digits = 4 * terms + 35
    path = os.path.join(directory, case.name)

    with open(path + ".in.hex", "w") as stream:
        stream.write(header(command, case, "cycle n: rst_n, raw valid, "
                            "corrected valid, raw data, corrected data"))
        for n in range(case.cycles):
            stream.write(f"{input_word(case, n):029x}\n")

    with open(path + ".out.hex", "w") as stream:
        stream.write(header(command, case, "cycle n: m_coef_tvalid, "
                            "m_coef_tdata (x: not checked)"))
        for pins in case.outputs:
            if pins is None:
                stream.write("x" * out_digits + "\n")
            else:
                stream.write(f"{output_word(terms, pins):0{out_digits}x}\n")

    with open(path + ".ring.hex", "w") as stream:
        stream.write(header(command, case, "ring event: kind, window cycle, "
                            "strobe index, write fields"))
        for (index, kind, config), window in zip(case.events, windows):
            fields = 0 if config is None else config.write_word()
            word = fields | (index << 64) | (window << 80)
            word |= (1 if kind == "reset" else 0) << 112
            stream.write(f"{word:029x}\n")

    with open(path + ".snap.hex", "w") as stream:
        stream.write(header(command, case, "update: first, last, strobe "
                            "cycle, status, sequence, power, coefficients"))
        for snap in case.core.snapshots:
            word = snapshot_word(terms, snap)
            stream.write(f"{word:0{snap_digits}x}\n")

    return (case.name, case.cycles, len(case.core.snapshots),
            len(case.events), int(case.closed), case.timing.ratio)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--terms", type=int, required=True)
    parser.add_argument("--clock-period", type=float, required=True)
    parser.add_argument("--ring-period", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    terms = arguments.terms
    command = (f"python3 model/gen_cases.py --terms {terms} "
               f"--clock-period {arguments.clock_period:g} "
               f"--ring-period {arguments.ring_period:g} "
               f"--out {arguments.out}")
    os.makedirs(arguments.out, exist_ok=True)

    nominal = ring_ratio(arguments.clock_period, arguments.ring_period)
    slow = ring_ratio(arguments.clock_period,
                      SLOW_FACTOR * arguments.ring_period)
    plan = ([(build, nominal) for build in CASES]
            + [(build, slow) for build in SLOW_CASES])

    rows = []
    for build, ratio in plan:
        name = build.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        case = build(terms, Timing(terms, ratio))
        case.simulate()
        rows.append(write_case(case, arguments.out, command))
        print("%-14s %6d cycles %4d updates %2d ring events  ratio %d"
              % (rows[-1][:4] + rows[-1][5:]))

    if arguments.only:
        return 0
    print(f"total {sum(row[1] for row in rows)} cycles")
    with open(os.path.join(arguments.out, "index.txt"), "w") as stream:
        stream.write("// Generated by model/gen_cases.py from the reference "
                     "model, do not edit\n")
        stream.write(f"// {command}\n")
        stream.write("// name cycles updates ring_events closed_loop "
                     "ring_ratio\n")
        for row in rows:
            stream.write(" ".join(str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

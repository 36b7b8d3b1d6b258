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

RESET_CYCLES = 24
WINDOW_DELAY = 128
RING_PERIOD = 4
WORKLOAD_STEP = model.WORKLOAD_STEP


# ----------------------------------------------------------------------------
# Case container
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, terms, cycles, seed, closed, description):
        self.name = name
        self.terms = terms
        self.cycles = cycles
        self.closed = closed
        self.description = description
        self.random = random.Random(seed)
        self.raw = model.adc_frames(cycles, seed)
        self.raw_valid = [1] * cycles
        self.cor_valid = [1] * cycles
        self.rst_n = [0] * RESET_CYCLES + [1] * (cycles - RESET_CYCLES)
        self.cor = None
        self.events = []

    def write(self, strobe, config):
        self.events.append((strobe, "write", config))

    def ring_reset(self, strobe):
        self.events.append((strobe, "reset", None))

    def reset(self, start, length=RESET_CYCLES):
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


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(terms):
    case = Case("workload", terms, 7400, 11, True,
                "closed loop on the ADC model, no gaps")
    case.write(0, workload_config(terms))
    return case


def case_gaps(terms):
    case = Case("gaps", terms, 6600, 12, True,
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


def case_valids(terms):
    case = Case("valids", terms, 5000, 13, True,
                "random independent raw and corrected valid bits")
    case.write(0, workload_config(terms))
    for n in range(RESET_CYCLES, case.cycles):
        case.raw_valid[n] = int(case.random.random() < 0.9)
        case.cor_valid[n] = int(case.random.random() < 0.9)
    case.scramble()
    return case


def case_cfg_mid(terms):
    case = Case("cfg_mid", terms, 4600, 14, True,
                "taps and enables changed by writes in mid-accumulation")
    even = sum(1 << k for k in range(0, terms, 2))
    case.write(0, workload_config(terms))
    case.write(4, workload_config(terms, taps=(3, 8, 2, -13), enable=even))
    case.write(9, workload_config(terms, taps=(7, 18, 4, -29)))
    return case


def case_cfg_boundary(terms):
    case = Case("cfg_boundary", terms, 5400, 15, False,
                "step, leak and m changed at a boundary, open loop")
    open_loop(case)
    case.write(0, workload_config(terms, step=3))
    case.write(4, workload_config(terms, step=5, leak=2, frames=9))
    case.write(9, workload_config(terms, step=1, leak=4, frames=8))
    return case


def case_cfg_twice(terms):
    case = Case("cfg_twice", terms, 8200, 16, True,
                "configuration changed at two boundaries in a row")
    case.write(0, workload_config(terms, step=WORKLOAD_STEP + 3, frames=11))
    case.write(3, workload_config(terms, taps=(5, 13, 3, -21),
                                  enable=all_terms(terms) & ~2))
    case.write(4, workload_config(terms, taps=(7, 18, 4, -29), leak=6))
    return case


def case_cfg_same(terms):
    case = Case("cfg_same", terms, 3300, 17, True,
                "rewrites of the configuration in force, m given as 3 and 0")
    case.write(0, workload_config(terms, frames=3))
    case.write(3, workload_config(terms, frames=8))
    case.write(8, workload_config(terms, frames=0))
    return case


def case_m8_m14(terms):
    case = Case("m8_m14", terms, 17300, 18, False,
                "the same error level at m = 8 and m = 14, open loop")

    def interferer(j):
        return round(1500 * math.cos(2 * math.pi * 0.171 * j))

    open_loop(case, interferer)
    case.write(0, workload_config(terms, step=8, leak=2))
    case.write(1, workload_config(terms, step=14, leak=2, frames=15))
    return case


def case_saturation(terms):
    case = Case("saturation", terms, 3700, 19, False,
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


def case_terms_alone(terms):
    cycles = 24 + 256 * (5 * terms + 3) + 64
    case = Case("terms_alone", terms, cycles, 20, True,
                "every term enabled alone in turn")
    for k in range(terms):
        case.write(5 * k, workload_config(terms, enable=1 << k))
    return case


def case_enable_late(terms):
    case = Case("enable_late", terms, 3900, 21, True,
                "term 3 enabled from the reset state, another in mid-run")
    case.write(0, workload_config(terms, enable=1 << 3))
    second = 7 if terms > 7 else terms - 1
    case.write(6, workload_config(terms, enable=(1 << 3) | (1 << second)))
    return case


# Offsets from the C4 edge that counts the last frame to the first edge at
# which the reset acts, and the reset lengths.
RESET_PLAN = ((0, 24), (1, 24), (2, 24), (3, 40), (4, 24), (9, 24))


def case_reset_mid(terms):
    cycles = 11400
    case = Case("reset_mid", terms, cycles, 22, True,
                "core resets around an update and a ring reset in mid-run")
    case.write(0, workload_config(terms))

    # Core resets, each aimed at the fourth update after the previous one
    target = 4
    for offset, length in RESET_PLAN:
        core = case.simulate()
        last_edge = core.snapshots[target - 1].strobe - 4
        case.reset(last_edge + offset - 1, length)
        target += 4

    # Ring reset, a core reset inside its window, then the write back
    core = case.simulate()
    ring_strobe = target - 1
    case.ring_reset(ring_strobe)
    window = core.snapshots[ring_strobe - 1].strobe + WINDOW_DELAY
    case.reset(window + 16, RESET_CYCLES)
    case.write(ring_strobe + 5, workload_config(terms))
    return case


CASES = (case_workload, case_gaps, case_valids, case_cfg_mid,
         case_cfg_boundary, case_cfg_twice, case_cfg_same, case_m8_m14,
         case_saturation, case_terms_alone, case_enable_late, case_reset_mid)


# ----------------------------------------------------------------------------
# Checks on the ring schedule
# ----------------------------------------------------------------------------

def event_windows(case):
    strobes = strobe_cycles(case.core)
    windows = []
    for index, kind, config in case.events:
        if index == 0:
            windows.append(0)
            continue
        if index + 1 > len(strobes):
            raise SystemExit(f"{case.name}: no strobe {index + 1} after the "
                             f"event at strobe {index}")
        windows.append(strobes[index - 1] + WINDOW_DELAY)
    spacing = RING_PERIOD * model.ring_length(case.terms) + WINDOW_DELAY
    later = [w for (index, _, _), w in zip(case.events, windows) if index]
    for before, after in zip(later, later[1:]):
        if after - before < spacing:
            raise SystemExit(f"{case.name}: ring events at cycles {before} "
                             f"and {after} are closer than {spacing}")
    for (index, _, _), w in zip(case.events, windows):
        if index and strobes[index] < w + 64 + RING_PERIOD * 8:
            raise SystemExit(f"{case.name}: strobe {index + 1} falls inside "
                             f"the window of the event at strobe {index}")
    return windows


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(command, case, what):
    return (f"// Generated by model/gen_cases.py from the reference model, "
            f"do not edit\n"
            f"// {command}\n"
            f"// {case.name} (K = {case.terms}): {case.description}\n"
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
            len(case.events), int(case.closed))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--terms", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    command = (f"python3 model/gen_cases.py --terms {arguments.terms} "
               f"--out {arguments.out}")
    os.makedirs(arguments.out, exist_ok=True)

    rows = []
    for build in CASES:
        case = build(arguments.terms)
        if arguments.only and case.name not in arguments.only:
            continue
        case.simulate()
        rows.append(write_case(case, arguments.out, command))
        print("%-14s %6d cycles %4d updates %2d ring events" % rows[-1][:4])

    if arguments.only:
        return 0
    with open(os.path.join(arguments.out, "index.txt"), "w") as stream:
        stream.write("// Generated by model/gen_cases.py from the reference "
                     "model, do not edit\n")
        stream.write(f"// {command}\n")
        stream.write("// name cycles updates ring_events closed_loop\n")
        for row in rows:
            stream.write(" ".join(str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

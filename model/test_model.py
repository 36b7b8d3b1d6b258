#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Hand-computed checks of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen
import nlc_model as model
from nlc_model import Config, Core, Ring


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_basis_truncation():
    # u0 = -128, u1 = 127, u2 = -50, u3 = 100 on lane 0
    words = model.basis_words([0, 100, -50, 127], [-128, 0, 0, 0], 12)
    lane0 = [words[k][0] for k in range(12)]
    expected = [1024, -2048, -1016, 2032, -2017, 400, -800, 793, -800, 1600,
                -313, -1250]
    assert lane0 == expected, lane0


def test_raw_to_u():
    assert model.raw_u([0x800, 0x7FF, 0xFEF, 0x010]) == [-128, 127, -2, 1]


def test_filter_and_sign():
    taps = (6, 16, 4, -26)
    assert model.fir(taps, [1, 2, 3, 4, 5, 6, 7, 8]) == 0
    assert model.ternary(0) == 0
    y = model.fir(taps, [100, 0, 0, 0, 0, 0, 0, -300])
    assert y == -1200
    assert y >> 7 == -10


def test_full_scale_error():
    y = model.fir((-32, -32, -32, -32), [-32768] * 8)
    assert y == 1 << 23
    assert y >> 7 == 1 << 16


def test_saturation():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(1 << 31, 32) == (1 << 31) - 1
    assert model.sat(-(1 << 31) - 1, 32) == -(1 << 31)


def test_corrector():
    corrector = model.Corrector(4)
    frame = corrector.frame([0x800, 1000, 0, 0], [1024, 0, 0, 0])
    assert frame[0] == -32768
    assert frame[1] == 16000 - 240


def test_config_clamp():
    assert Config(10, frames=3).m == 8
    assert Config(10, frames=15).m == 14
    word = Config(10, (-1, 2, -32, 31), 5, 3, 9, 0x3FF).write_word()
    assert word & 0xFFFFFF == 0x7E00BF
    assert (word >> 24) & 0x1F == 5
    assert (word >> 37) == 0x3FF


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def steady_run(terms, cycles, cor_value, config, rst_low=24):
    ring = Ring(terms, [(0, "write", config)])
    raw = [[0x123, 0x456, 0x789, 0xABC]] * cycles
    ones = [1] * cycles
    rst_n = [0] * rst_low + [1] * (cycles - rst_low)
    cor = [[cor_value] * 4] * cycles
    return model.run(terms, raw, ones, ones, rst_n, ring, cor)


def test_first_update_timing():
    # rst_n low on lines 0 to 23 puts edges 2 to 25 in reset. The first raw
    # frame is taken at edge 26, so the first pair has its corrected frame on
    # line 34 and the 256th on line 289, and the strobe is on line 297.
    core, _, outputs = steady_run(4, 900, 0, Config(4))
    assert outputs[0] is None and outputs[1] is None and outputs[2] is None
    assert outputs[3] == (False, [0, 0, 0, 0])
    first = core.snapshots[0]
    assert (first.first, first.last, first.strobe) == (34, 289, 297)
    assert first.strobe - first.last == 8
    assert outputs[297][0] and not outputs[296][0] and not outputs[298][0]
    assert first.sequence == 1 and first.status == 0


def test_hold_after_change():
    config = Config(4, (-32, -32, -32, -32), 0, 0, 8, 0xF)
    core, _, outputs = steady_run(4, 1200, -32768, config)
    second, third = core.snapshots[1], core.snapshots[2]
    assert third.first == second.last + 12
    assert third.power == (1 << 32) - 1
    assert third.status & 0xC == 0xC


def test_power_mean_past_32_bits():
    # e = 600 on every frame: 16384 frames sum to 5.9e9, the mean is 360000
    taps = (0, 0, 0, 1)
    y = model.fir(taps, [9600] * 8)
    assert y >> 7 == 150
    config = Config(4, (0, 0, 0, 4), 0, 0, 14, 0)
    core, _, _ = steady_run(4, 17100, 9600, config)
    closed = core.snapshots[2]
    assert closed.last - closed.first + 1 == 16384
    assert closed.power == 360000


def test_coefficient_update():
    terms = 4
    core = Core(terms)
    core.clear()
    core.closing = Config(terms, leak=1, enable=0b0111)
    core.coef = [-32768, 5, 100, 77]
    core.c6 = ([-32768, -1, 0, 50], 0, 0, 0, 0)
    core.update(0)
    assert core.coef == [-32768, 2, 50, 0]
    assert core.snapshots[-1].status & 2


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                     "tests", "cases")


def read_hex(path):
    with open(path) as stream:
        return [line.strip() for line in stream
                if line.strip() and not line.startswith("//")]


def replay(terms, name):
    # Decode the files as the testbench would, rerun the model from them and
    # compare, so that a packing fault in the generator shows here.
    base = os.path.join(CASES, f"k{terms}", name)
    inputs = [int(line, 16) for line in read_hex(base + ".in.hex")]
    expected = read_hex(base + ".out.hex")
    events = []
    for line in read_hex(base + ".ring.hex"):
        word = int(line, 16)
        kind = "reset" if (word >> 112) & 1 else "write"
        config = Config.from_word(terms, word & ((1 << 64) - 1))
        events.append(((word >> 64) & 0xFFFF, kind, config))
    raw = [[(word >> (64 + 12 * lane)) & 0xFFF for lane in range(4)]
           for word in inputs]
    cor = [[model.signed(word >> (16 * lane), 16) for lane in range(4)]
           for word in inputs]
    raw_valid = [(word >> 113) & 1 for word in inputs]
    cor_valid = [(word >> 112) & 1 for word in inputs]
    rst_n = [(word >> 114) & 1 for word in inputs]
    core, _, outputs = model.run(terms, raw, raw_valid, cor_valid, rst_n,
                                 Ring(terms, events), cor)
    digits = 4 * terms + 1
    for n, pins in enumerate(outputs):
        if pins is None:
            assert expected[n] == "x" * digits, n
            continue
        word = int(pins[0]) << (16 * terms)
        for k in range(terms):
            word |= (pins[1][k] & 0xFFFF) << (16 * k)
        assert expected[n] == f"{word:0{digits}x}", n
    snaps = [int(line, 16) for line in read_hex(base + ".snap.hex")]
    assert len(snaps) == len(core.snapshots)
    for word, snap in zip(snaps, core.snapshots):
        assert (word >> (16 * terms + 44)) & 0xFFFFFFFF == snap.strobe
        assert (word >> (16 * terms)) & 0xFFFFFFFF == snap.power
    return raw, cor, cor_valid, outputs


def test_case_files_replay():
    for terms in LEVELS:
        raw, cor, cor_valid, outputs = replay(terms, "cfg_same")
        corrector = model.Corrector(terms)
        for n in range(len(raw)):
            coef = outputs[n][1] if outputs[n] else [0] * terms
            frame = corrector.frame(raw[n - 6] if n >= 6 else [0] * 4, coef)
            if cor_valid[n]:
                assert frame == cor[n], n
        replay(terms, "reset_slow")


# ----------------------------------------------------------------------------
# Ring timing
# ----------------------------------------------------------------------------

# Clock and ring periods (ns) of each level, by K
LEVELS = {7: (0.943, 10.0), 4: (5.71, 20.0)}


def test_ring_ratio():
    assert gen.ring_ratio(0.943, 10.0) == 11
    assert gen.ring_ratio(0.943, 30.0) == 32
    assert gen.ring_ratio(5.71, 20.0) == 4
    assert gen.ring_ratio(5.71, 60.0) == 11
    assert gen.ring_ratio(5.0, 20.0) == 4


def test_timing_derivation():
    expected = {
        # terms, ratio: core reset, ring reset, window delay, window length,
        # handshake, spacing after a write, spacing after a ring reset
        (10, 11): (54, 48, 128, 33, 76, 2805, 2886),
        (10, 32): (138, 132, 144, 96, 202, 8160, 8388),
        (6, 4): (26, 20, 128, 32, 34, 768, 800),
        (6, 11): (54, 48, 128, 33, 76, 2057, 2138),
    }
    for (terms, ratio), values in expected.items():
        timing = gen.Timing(terms, ratio)
        got = (timing.core_reset, timing.ring_reset, timing.window_delay,
               timing.window_length, timing.handshake,
               timing.spacing["write"], timing.spacing["reset"])
        assert got == values, (terms, ratio, got)


def test_reset_covers_ring_side():
    # 8 clk periods and 4 ring periods at the true ratio of each level
    for clock, ring in LEVELS.values():
        for factor in (1, gen.SLOW_FACTOR):
            timing = gen.Timing(10, gen.ring_ratio(clock, factor * ring))
            assert timing.core_reset >= 8 + 4 * factor * ring / clock
            assert timing.core_reset <= 8 + 4 * factor * ring / clock + 8


def test_handshake_refused():
    # At m = 8 a handshake of 10 + 6 R cycles must end 4 cycles before the
    # next boundary, so R = 40 is the last ratio a case may assume.
    for ratio, accepted in ((40, True), (41, False)):
        timing = gen.Timing(6, ratio)
        case = gen.Case("handshake", 6, timing, 1600, 1, True, "")
        case.write(0, gen.workload_config(6))
        case.simulate()
        try:
            gen.check_handshakes(case, gen.event_windows(case))
            refused = False
        except SystemExit:
            refused = True
        assert refused != accepted, ratio


def read_index(terms):
    rows = {}
    for line in read_hex(os.path.join(CASES, f"k{terms}", "index.txt")):
        name, cycles, updates, events, closed, ratio = line.split()
        rows[name] = (int(cycles), int(updates), int(events), int(closed),
                      int(ratio))
    return rows


def low_runs(terms, name):
    words = [int(line, 16) for line in
             read_hex(os.path.join(CASES, f"k{terms}", name + ".in.hex"))]
    runs = []
    for n, word in enumerate(words):
        if not (word >> 114) & 1:
            if runs and runs[-1][0] + runs[-1][1] == n:
                runs[-1][1] += 1
            else:
                runs.append([n, 1])
    return runs


def test_case_files_ring_timing():
    for terms, (clock, ring) in LEVELS.items():
        nominal = gen.ring_ratio(clock, ring)
        slow = gen.ring_ratio(clock, gen.SLOW_FACTOR * ring)
        rows = read_index(terms)
        # The cases' total length sets the bench time. full_scale alone holds
        # two accumulations of 2^14 frames.
        assert sum(row[0] for row in rows.values()) < 160000, terms
        for name, (cycles, updates, events, closed, ratio) in rows.items():
            assert ratio == (slow if name == "reset_slow" else nominal), name
            timing = gen.Timing(terms, ratio)
            base = os.path.join(CASES, f"k{terms}", name)

            # Core resets at the minimum, one in reset_mid 16 cycles longer
            lengths = [length for _, length in low_runs(terms, name)]
            assert min(lengths) == timing.core_reset, (name, lengths)
            assert max(lengths) <= timing.core_reset + 16, (name, lengths)

            # Windows after the copy and before the next strobe, spacing
            snaps = [int(line, 16) for line in read_hex(base + ".snap.hex")]
            strobes = [(word >> (16 * terms + 44)) & 0xFFFFFFFF
                       for word in snaps]
            previous = None
            for line in read_hex(base + ".ring.hex"):
                word = int(line, 16)
                index = (word >> 64) & 0xFFFF
                window = (word >> 80) & 0xFFFFFFFF
                kind = "reset" if (word >> 112) & 1 else "write"
                if index == 0:
                    continue
                assert window == strobes[index - 1] + timing.window_delay
                assert window + timing.window_length <= strobes[index]
                if previous:
                    assert window - previous[1] >= timing.spacing[previous[0]]
                previous = (kind, window)


def test_reset_slow_sweep():
    # First reset edges from the strobe cycle to the end of the handshake
    for terms in LEVELS:
        ratio = read_index(terms)["reset_slow"][4]
        timing = gen.Timing(terms, ratio)
        base = os.path.join(CASES, f"k{terms}", "reset_slow")
        snaps = [int(line, 16) for line in read_hex(base + ".snap.hex")]
        strobes = [(word >> (16 * terms + 44)) & 0xFFFFFFFF for word in snaps]
        offsets = []
        for start, _ in low_runs(terms, "reset_slow")[1:]:
            strobe = max(s for s in strobes if s <= start + 2)
            offsets.append(start + 2 - strobe)
        step = 1 if ratio <= 16 else ratio // 3
        assert offsets[0] == 0 and offsets[-1] == timing.handshake, offsets
        assert offsets[:4] == [0, 1, 2, 3], offsets
        gaps = [b - a for a, b in zip(offsets, offsets[1:])]
        assert max(gaps) <= step, offsets
        assert len(strobes) - len(offsets) >= 6


TESTS = [value for name, value in sorted(globals().items())
         if name.startswith("test_")]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"pass  {test.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {test.__name__}  {error}")
    print(f"{len(TESTS) - failures} of {len(TESTS)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

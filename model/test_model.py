# Reference model self-test

import itertools
import math
import random
import sys
from fractions import Fraction

import numpy

from . import make_cases, tracker
from .case import Access, Estimate
from .constants import TAPS, taps_left
from .datapath import Smoother, farrow_matrix, interpolate, lagrange_coefficients
from .framing import frame_symbols, pilot_count, pilot_offset
from .normalizer import INVERSE_ROOT, normalize, unpack_weight
from .reference import (COSINE, GOLD_PERIOD, PLS_SCRAMBLING, SINE, angle_index, header_bits, pls_word,
                        reed_muller, scrambler_quadrants)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# Physical layer signalling

def slow_reed_muller(bits):
    word = 0
    for index in range(32):
        # Bit j of the code word is b6 plus the index bits weighted by b1 to b5
        value = bits[5]
        for position in range(5):
            value ^= bits[position] & (index >> position) & 1
        word = (word << 1) | value
    return word


@check
def pls_code():
    for code in range(128):
        bits = [(code >> (6 - position)) & 1 for position in range(7)]
        assert reed_muller(bits[:6]) == slow_reed_muller(bits), f"Reed-Muller word of {code}"
    assert pls_word(0) == PLS_SCRAMBLING, "a dummy frame's PLS field is the scrambling word"

    # The (64, 7) code keeps a distance of 32
    words = [pls_word(code) ^ PLS_SCRAMBLING for code in range(128)]
    distance = min(bin(first ^ second).count("1") for first, second in itertools.combinations(words, 2))
    assert distance == 32, f"minimum distance {distance}"

    # Pilot bit repeats or inverts every other bit
    word = pls_word(0b0000101) ^ PLS_SCRAMBLING
    pairs = [(word >> (62 - 2 * n)) & 3 for n in range(32)]
    assert all(pair in (1, 2) for pair in pairs), "b7 inverts the second bit of each pair"
    assert header_bits(0)[:26] == [int(bit) for bit in f"{0x18D2E82:026b}"], "start of frame"


class SlowRegister:

    def __init__(self, state, taps):
        self.state = state
        self.taps = taps

    def step(self):
        output = self.state & 1
        feedback = 0
        for tap in self.taps:
            feedback ^= (self.state >> tap) & 1
        self.state = (self.state >> 1) | (feedback << 17)
        return output


def slow_scrambler(code, count):
    # Two register pairs, the second one 131072 steps ahead
    x_first = SlowRegister(1, (0, 7))
    y_first = SlowRegister((1 << 18) - 1, (0, 5, 7, 10))
    for _ in range(code):
        x_first.step()
    x_second = SlowRegister(x_first.state, (0, 7))
    y_second = SlowRegister(y_first.state, (0, 5, 7, 10))
    for _ in range(131072):
        x_second.step()
        y_second.step()
    values = []
    for _ in range(count):
        first = x_first.step() ^ y_first.step()
        second = x_second.step() ^ y_second.step()
        values.append(2 * second + first)
    return values


@check
def gold_scrambler():
    for code in (0, 1, 4660, GOLD_PERIOD - 1):
        expected = slow_scrambler(code, 3000)
        assert scrambler_quadrants(code, 0, 3000) == expected, f"R(i) of code {code}"

    # x returns to its start after one period
    register = SlowRegister(1, (0, 7))
    for _ in range(GOLD_PERIOD):
        register.step()
    assert register.state == 1, "x has period 2^18 - 1"
    assert scrambler_quadrants(5, GOLD_PERIOD + 10, 20) == scrambler_quadrants(5, 10, 20), "R periodic"


@check
def nco_tables():
    assert COSINE[0] == 511 and SINE[0] == 0 and SINE[256] == 511 and COSINE[512] == -511
    assert all(abs(COSINE[index] - SINE[(index + 256) % 1024]) == 0 for index in range(1024))
    assert max(COSINE) == 511 and min(SINE) == -511
    assert angle_index(0, 0, 0, 0) == 128, "quadrant 0 sits at pi/4"
    assert angle_index(0, -1, 1, 0) == 127, "negative frequency wraps below"
    assert angle_index(0xFFFF, 0x7FFFF, 3, 3) == (((16 * 0xFFFF + 3 * 0x7FFFF + (1 << 17) + (3 << 18))
                                                   % (1 << 20)) >> 10)


# Partition arithmetic

@check
def farrow_polynomials():
    for taps in range(2, 7):
        coefficients = lagrange_coefficients(taps)
        offsets = list(range(-taps_left(taps), taps - taps_left(taps)))

        # Exact Lagrange weights reproduce every polynomial up to degree taps - 1
        for degree in range(taps):
            for mu in (Fraction(0), Fraction(1, 3), Fraction(7, 8)):
                value = sum(sum(coefficient * mu ** power for power, coefficient in enumerate(row))
                            * Fraction(node) ** degree for row, node in zip(coefficients, offsets))
                assert value == mu ** degree, f"taps {taps}, degree {degree}"

        # Integer Farrow stays within two units of the exact value, and rounds a half up
        matrix = farrow_matrix(taps)
        assert matrix[0] == tuple(1024 if node == 0 else 0 for node in offsets), "C(0, j) picks x(0)"
        generator = random.Random(taps)
        for _ in range(300):
            degree = generator.randrange(taps)
            scale = generator.uniform(-1, 1)
            samples = [round(100 * scale * ((node + 0.5) / 3) ** degree) for node in offsets]
            mu = generator.randrange(4096)
            exact = sum(float(sum(coefficient * Fraction(mu, 4096) ** power
                                  for power, coefficient in enumerate(row))) * sample
                        for row, sample in zip(coefficients, samples))
            assert abs(interpolate(samples, mu, taps) - exact) <= 2, f"taps {taps}, mu {mu}"
            assert interpolate(samples, 0, taps) == samples[offsets.index(0)]
    assert interpolate([0, 1], 2048, 2) == 1 and interpolate([0, -1], 2048, 2) == 0, "midpoint rounding"


@check
def smoother_history():
    smoother = Smoother()
    generator = random.Random(3)
    blocks = []
    for _ in range(150):
        block = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                 for _ in range(4)]
        blocks.append(block)
        smoother.add(block)
        window = blocks[-64:]
        expected = [(sum(item[k][0] for item in window), sum(item[k][1] for item in window))
                    for k in range(4)]
        assert smoother.sums == expected, f"running sum after {len(blocks)} blocks"


@check
def normalizer_accuracy():
    assert len(INVERSE_ROOT) == 48
    generator = random.Random(5)
    for trial in range(4000):
        magnitude = 2 ** generator.uniform(0, 21)
        sums = [(round(generator.uniform(-1, 1) * magnitude), round(generator.uniform(-1, 1) * magnitude))
                for _ in range(16)]
        energy = sum(real * real + imaginary * imaginary for real, imaginary in sums)
        if energy == 0:
            continue
        norm = math.sqrt(energy)
        for (real, imaginary), (weight_real, weight_imaginary) in zip(sums, normalize(sums, energy)):
            assert abs(weight_real - 511 * real / norm) <= 1.5, f"trial {trial} real"
            assert abs(weight_imaginary + 511 * imaginary / norm) <= 1.5, f"trial {trial} imaginary"
            assert abs(weight_real - round(511 * real / norm)) <= 1
            assert abs(weight_imaginary - round(-511 * imaginary / norm)) <= 1


# Framing and scheduling

@check
def frame_table():
    assert pilot_count(make_cases.pls(14, short=False)) == 14
    assert pilot_count(make_cases.pls(26, short=False)) == 8
    assert pilot_count(make_cases.pls(4, short=False)) == 22
    assert pilot_count(make_cases.pls(4)) == 5
    assert pilot_count(make_cases.pls(0)) == 0 and pilot_count(make_cases.pls(30)) == 0
    assert pilot_count(make_cases.pls(26, pilots=False)) == 0
    assert frame_symbols(make_cases.pls(4)) == 8370 and frame_symbols(make_cases.pls(0)) == 3330
    assert frame_symbols(make_cases.pls(30)) is None

    # The header after an 8PSK or 32APSK normal frame sits where one more pilot would be
    assert pilot_offset(15) == frame_symbols(make_cases.pls(14, short=False))
    assert pilot_offset(9) == frame_symbols(make_cases.pls(26, short=False))


@check
def estimate_fields():
    estimate = Estimate(0, 0xABCDEF, -2, 0x1234, 0x567, 0x5A, "")
    data = estimate.data()
    assert data & 0xFFFFFF == 0xABCDEF and (data >> 24) & 0xFFFFF == 0xFFFFE
    assert (data >> 44) & 0xFFFF == 0x1234 and (data >> 60) & 0xFFF == 0x567 and data >> 72 == 0x5A


def run_case(function, taps=TAPS):
    case = function()
    return case, tracker.run(case, taps)


@check
def window_counts():
    expected = {"dr2_8psk_normal": 16, "dr2_32apsk_normal": 10, "dr2_short": 6}
    for taps in (TAPS, 2, 6):
        for name, done in expected.items():
            _, outcome = run_case(getattr(make_cases, name), taps)
            assert outcome.counters["WIN_DONE"] == done, f"{name} with {taps} taps"
            assert outcome.counters["WIN_DROP"] == 0


@check
def case_counters():
    expected = {
        "late": {"WIN_DROP": 1, "SLIP": 1, "HDR_ACCEPT": 4},
        "restart": {"WIN_DROP": 1, "HDR_ACCEPT": 4, "SLIP": 0},
        "dr3_slip": {"SLIP": 3},
        "power": {"HDR_DROP_OFF": 1, "SLIP": 0, "RESULT_CANCEL": 0},
        "rst": {"HDR_DROP_STREAM": 1, "HDR_ACCEPT": 1},
        "wload": {"ZERO_ENERGY": 1},
        "plcode": {"WIN_DROP": 1},
    }
    for name, counters in expected.items():
        _, outcome = run_case(getattr(make_cases, name))
        for counter, value in counters.items():
            assert outcome.counters[counter] == value, f"{name} {counter} {outcome.counters[counter]}"


@check
def weight_hold():
    case, outcome = run_case(make_cases.whold)
    held = [update.label for update in outcome.held]
    applied = [update.label for update in outcome.updates]
    assert len(held) == 14 and not set(held) & set(applied), f"held {held}"

    # Clearing lets the next result through, rst_n clears the hold and WLOAD acts under it
    assert applied[2] == "WLOAD" and applied[3].startswith("frame 7") and "pilot 2" in applied[3]
    hold_reads = [access.value for access in case.records
                  if isinstance(access, Access) and not access.write and access.address == make_cases.WHOLD]
    assert hold_reads == [1, 1, 1, 1, 0, 1, 0], f"WHOLD reads {hold_reads}"
    assert outcome.counters["RESULT_CANCEL"] == 0 and outcome.counters["WGT_UPDATE"] == 4


@check
def block_saturation():
    # Every partition's header block sums reach both limits in I and in Q
    _, outcome = run_case(make_cases.strong)
    for label, partition, _, blocks in outcome.blocks:
        if "header" not in label:
            continue
        for part in range(2):
            values = [block[part] for block in blocks]
            assert max(values) == 32767 and min(values) == -32768, f"{label}, partition {partition}"


@check
def beam_direction():
    for name in ("dr1_offset", "workload"):
        case, outcome = run_case(getattr(make_cases, name))
        gains = case.signal.gains[-1][1]
        weights = numpy.array([complex(*unpack_weight(word)) for word in outcome.updates[-1].words])
        gain = abs(numpy.sum(weights * gains)) / (numpy.linalg.norm(weights) * numpy.linalg.norm(gains))
        assert gain > 0.99, f"{name} array gain {gain:.4f}"


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__} {error}", flush=True)
        else:
            passed += 1
            print(f"ok   {function.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

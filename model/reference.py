# Reference generator

import functools
import math

import numpy

from .constants import HEADER_SYMBOLS, round_half_away

SOF = 0x18D2E82
SOF_BITS = 26
PLS_SCRAMBLING = 0x719D83C953422DFA
REED_MULLER_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)
GOLD_PERIOD = (1 << 18) - 1
GOLD_HALF = 131072
ANGLE_BITS = 20
TABLE_SIZE = 1024
REFERENCE_AMPLITUDE = 511


def pls_fields(pls_code):
    return pls_code >> 2, (pls_code >> 1) & 1, pls_code & 1


def reed_muller(bits):
    word = 0
    for bit, row in zip(bits, REED_MULLER_ROWS):
        if bit:
            word ^= row
    return word


def pls_word(pls_code):
    bits = [(pls_code >> (6 - position)) & 1 for position in range(7)]
    code_word = reed_muller(bits[:6])
    last = bits[6]

    # Send each code bit twice, the copy XOR-ed with b7
    word = 0
    for position in range(32):
        bit = (code_word >> (31 - position)) & 1
        word = (word << 2) | (bit << 1) | (bit ^ last)
    return word ^ PLS_SCRAMBLING


def header_bits(pls_code):
    sof = [(SOF >> (SOF_BITS - 1 - n)) & 1 for n in range(SOF_BITS)]
    word = pls_word(pls_code)
    pls = [(word >> (63 - n)) & 1 for n in range(64)]
    return sof + pls


def header_quadrants(pls_code):
    return [2 * bit + (n % 2) for n, bit in enumerate(header_bits(pls_code))]


@functools.lru_cache(maxsize=None)
def m_sequences():
    x = bytearray(GOLD_PERIOD + 18)
    y = bytearray(GOLD_PERIOD + 18)
    x[0] = 1
    for n in range(18):
        y[n] = 1

    # Run both recursions over one period
    for n in range(GOLD_PERIOD):
        x[n + 18] = x[n + 7] ^ x[n]
        y[n + 18] = y[n + 10] ^ y[n + 7] ^ y[n + 5] ^ y[n]
    return (numpy.frombuffer(bytes(x[:GOLD_PERIOD]), dtype=numpy.uint8),
            numpy.frombuffer(bytes(y[:GOLD_PERIOD]), dtype=numpy.uint8))


@functools.lru_cache(maxsize=8)
def gold_sequence(code):
    x, y = m_sequences()
    shifted = numpy.roll(x, -(code % GOLD_PERIOD))
    return shifted ^ y


def scrambler_quadrants(code, first, count):
    z = gold_sequence(code)
    index = numpy.arange(first, first + count)
    return [int(value) for value in
            2 * z[(index + GOLD_HALF) % GOLD_PERIOD] + z[index % GOLD_PERIOD]]


def angle_index(phase, frequency, symbol, quadrant):
    angle = 16 * phase + frequency * symbol + (1 << 17) + (quadrant << 18)
    return (angle % (1 << ANGLE_BITS)) >> (ANGLE_BITS - 10)


def _table(function):
    values = []
    for index in range(TABLE_SIZE):
        exact = REFERENCE_AMPLITUDE * function(2 * math.pi * index / TABLE_SIZE)

        # Keep clear of ties, which a float cannot settle
        if abs(abs(exact - math.trunc(exact)) - 0.5) < 1e-6:
            raise ArithmeticError(f"table entry {index} is too close to a tie")
        values.append(round_half_away(exact))
    return tuple(values)


COSINE = _table(math.cos)
SINE = _table(math.sin)


def reference_symbols(estimate, offset, count, code):
    if offset == 0:
        quadrants = header_quadrants(estimate.pls)[:count]
    else:
        quadrants = scrambler_quadrants(code, offset - HEADER_SYMBOLS, count)

    symbols = []
    for n, quadrant in enumerate(quadrants):
        angle = angle_index(estimate.phase, estimate.frequency, offset + n, quadrant)
        symbols.append((COSINE[angle], SINE[angle]))
    return symbols

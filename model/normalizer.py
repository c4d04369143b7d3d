# Normalizer and weights

import math

from .constants import ELEMENT_COUNT, RESET_WEIGHT, WEIGHT_BITS, saturate, to_signed

ROOT_FIRST = 16
ROOT_LAST = 63


def inverse_root_entry(index):
    # Round 262144 / sqrt(index + 0.5) half away from zero, settled in integers
    bound = 1 << 39
    odd = 2 * index + 1
    value = int(262144 / math.sqrt(index + 0.5) + 0.5)
    while (2 * value + 1) ** 2 * odd <= bound:
        value += 1
    while (2 * value - 1) ** 2 * odd > bound:
        value -= 1
    return value


INVERSE_ROOT = tuple(inverse_root_entry(index) for index in range(ROOT_FIRST, ROOT_LAST + 1))


def normalize(sums, energy):
    top = energy.bit_length() - 1
    shift = top // 2
    if 2 * shift <= 30:
        mantissa = energy << (30 - 2 * shift)
    else:
        mantissa = energy >> (2 * shift - 30)

    # Seed from the table, then take one Newton step
    seed = INVERSE_ROOT[(mantissa >> 26) - ROOT_FIRST]
    square = (seed * seed) >> 16
    product = (mantissa * square) >> 30
    refined = (seed * (196608 - product)) >> 17
    gain = 511 * refined

    weights = []
    rounding = 1 << (15 + shift)
    for real, imaginary in sums:
        weight_real = saturate((real * gain + rounding) >> (16 + shift), WEIGHT_BITS)
        weight_imaginary = saturate((-imaginary * gain + rounding) >> (16 + shift), WEIGHT_BITS)
        weights.append((weight_real, weight_imaginary))
    return weights


def reset_weights():
    return [(RESET_WEIGHT, 0)] * ELEMENT_COUNT


def pack_weight(weight):
    real, imaginary = weight
    mask = (1 << WEIGHT_BITS) - 1
    return ((imaginary & mask) << WEIGHT_BITS) | (real & mask)


def unpack_weight(word):
    return to_signed(word, WEIGHT_BITS), to_signed(word >> WEIGHT_BITS, WEIGHT_BITS)

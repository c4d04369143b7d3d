# Partition datapath

import functools
from fractions import Fraction

from .constants import (BLOCK_BITS, ELEMENTS, ENERGY_BITS, HISTORY_BLOCKS, INTERP_BITS, MU_BITS,
                        SUM_BITS, round_half_away, saturate, taps_left)


def lagrange_coefficients(taps):
    offsets = range(-taps_left(taps), taps - taps_left(taps))
    coefficients = []
    for node in offsets:
        polynomial = [Fraction(1)]

        # Multiply in (mu - other) / (node - other)
        for other in offsets:
            if other == node:
                continue
            scale = Fraction(1, node - other)
            product = [Fraction(0)] * (len(polynomial) + 1)
            for power, value in enumerate(polynomial):
                product[power + 1] += value * scale
                product[power] -= value * other * scale
            polynomial = product
        coefficients.append(polynomial)
    return coefficients


@functools.lru_cache(maxsize=None)
def farrow_matrix(taps):
    coefficients = lagrange_coefficients(taps)
    return tuple(tuple(round_half_away(1024 * coefficients[node][power]) for node in range(taps))
                 for power in range(taps))


def interpolate(samples, mu, taps):
    matrix = farrow_matrix(taps)
    branches = [sum(weight * sample for weight, sample in zip(row, samples)) for row in matrix]

    # Evaluate the polynomial in mu by Horner's rule
    value = branches[taps - 1]
    for power in range(taps - 2, -1, -1):
        value = ((value * mu) >> MU_BITS) + branches[power]
    return saturate((value + 512) >> 10, INTERP_BITS)


def correlate(rows, mu, reference, taps):
    total_real = 0
    total_imaginary = 0
    for n, (reference_real, reference_imaginary) in enumerate(reference):
        taps_rows = rows[2 * n:2 * n + taps]
        real = interpolate([sample[0] for sample in taps_rows], mu, taps)
        imaginary = interpolate([sample[1] for sample in taps_rows], mu, taps)
        total_real += real * reference_real + imaginary * reference_imaginary
        total_imaginary += imaginary * reference_real - real * reference_imaginary
    return total_real, total_imaginary


def block_sum(total):
    return saturate((total + 128) >> 8, BLOCK_BITS)


class Smoother:

    def __init__(self):
        self.history = [[(0, 0)] * ELEMENTS for _ in range(HISTORY_BLOCKS)]
        self.block_index = 0
        self.fill = 0
        self.sums = [(0, 0)] * ELEMENTS

    def add(self, blocks):
        entry = self.history[self.block_index]
        for element, block in enumerate(blocks):
            # The history entry counts only once it holds a block since reset
            old = entry[element] if self.fill >= HISTORY_BLOCKS else (0, 0)
            real = self.sums[element][0] + block[0] - old[0]
            imaginary = self.sums[element][1] + block[1] - old[1]
            if saturate(real, SUM_BITS) != real or saturate(imaginary, SUM_BITS) != imaginary:
                raise OverflowError("running sum exceeds its width")
            self.sums[element] = (real, imaginary)
        self.history[self.block_index] = list(blocks)

        # Advance block index and fill counter
        self.block_index = (self.block_index + 1) % HISTORY_BLOCKS
        self.fill = min(self.fill + 1, HISTORY_BLOCKS)

    def energy(self):
        energy = sum(real * real + imaginary * imaginary for real, imaginary in self.sums)
        if energy >> ENERGY_BITS:
            raise OverflowError("energy exceeds its width")
        return energy


class Partition:

    def __init__(self, taps):
        self.taps = taps
        self.smoother = Smoother()

    def accumulate(self, rows, mu, reference):
        blocks = []
        for element in range(ELEMENTS):
            element_rows = [row[element] for row in rows]
            total_real, total_imaginary = correlate(element_rows, mu, reference, self.taps)
            blocks.append((block_sum(total_real), block_sum(total_imaginary)))
        self.smoother.add(blocks)
        return blocks

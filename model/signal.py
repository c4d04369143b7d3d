# Test signal at the element samples

import math
from dataclasses import dataclass

import numpy

from .constants import ELEMENT_COUNT, HEADER_SYMBOLS, PILOT_SYMBOLS
from .framing import constellation, frame_symbols, pilot_count, pilot_offset
from .reference import header_quadrants, scrambler_quadrants

PULSE_SPAN = 12
GRID_COLUMNS = 4


def pulse(offset):
    # Windowed sinc, Nyquist at two samples per symbol
    window = 0.5 * (1 + numpy.cos(numpy.pi * offset / PULSE_SPAN))
    return numpy.where(numpy.abs(offset) < PULSE_SPAN, numpy.sinc(offset / 2) * window, 0.0)


def ring_points(counts, radii, rotations):
    points = []
    for count, radius, rotation in zip(counts, radii, rotations):
        points += [radius * numpy.exp(1j * (2 * numpy.pi * n / count + rotation)) for n in range(count)]
    points = numpy.array(points)
    return points / numpy.sqrt(numpy.mean(numpy.abs(points) ** 2))


CONSTELLATION_POINTS = {
    "QPSK": ring_points([4], [1.0], [numpy.pi / 4]),
    "8PSK": ring_points([8], [1.0], [0.0]),
    "16APSK": ring_points([4, 12], [1.0, 2.7], [numpy.pi / 4, numpy.pi / 12]),
    "32APSK": ring_points([4, 12, 16], [1.0, 2.6, 4.3], [numpy.pi / 4, numpy.pi / 12, 0.0]),
    "reserved": ring_points([4], [1.0], [numpy.pi / 4]),
}


def quadrant_phasor(quadrants):
    return numpy.exp(1j * (numpy.pi / 4 + numpy.pi / 2 * numpy.asarray(quadrants)))


@dataclass
class Transmission:
    start: float
    pls: int
    symbols: numpy.ndarray
    period: float
    label: str = ""

    @property
    def instants(self):
        return self.start + self.period * numpy.arange(len(self.symbols))


def frame_stream(pls, random, length=None, code=0, length_if_unknown=None):
    total = frame_symbols(pls) or length_if_unknown
    kind = constellation(pls)
    symbols = numpy.empty(total, dtype=complex)
    symbols[:HEADER_SYMBOLS] = quadrant_phasor(header_quadrants(pls))

    # Data and dummy symbols, then pilots, all scrambled
    if kind == "dummy":
        data = numpy.full(total - HEADER_SYMBOLS, (1 + 1j) / math.sqrt(2))
    else:
        points = CONSTELLATION_POINTS[kind]
        data = points[random.integers(0, len(points), total - HEADER_SYMBOLS)]
    scrambling = scrambler_quadrants(code, 0, total - HEADER_SYMBOLS)
    symbols[HEADER_SYMBOLS:] = data * numpy.exp(0.5j * numpy.pi * numpy.array(scrambling))
    for block in range(1, pilot_count(pls) + 1):
        offset = pilot_offset(block)
        quadrants = scrambler_quadrants(code, offset - HEADER_SYMBOLS, PILOT_SYMBOLS)
        symbols[offset:offset + PILOT_SYMBOLS] = quadrant_phasor(quadrants)
    return symbols[:length] if length is not None else symbols


def steering(azimuth, elevation, random, amplitude, gain_error=0.08, phase_error=0.08):
    elements = numpy.arange(ELEMENT_COUNT)
    column = elements % GRID_COLUMNS
    row = elements // GRID_COLUMNS
    u = math.sin(elevation) * math.cos(azimuth)
    v = math.sin(elevation) * math.sin(azimuth)
    ideal = numpy.exp(1j * numpy.pi * (column * u + row * v))

    # Small per-element gain and phase errors
    gain = 1 + gain_error * random.standard_normal(ELEMENT_COUNT)
    phase = phase_error * random.standard_normal(ELEMENT_COUNT)
    return amplitude * gain * ideal * numpy.exp(1j * phase)


class Transmitter:

    def __init__(self, seed, frequency=0, phase=0.25, noise=1.5):
        self.seed = seed
        self.random = numpy.random.default_rng(seed)
        self.frequency = frequency
        self.phase = phase
        self.noise = noise
        self.transmissions = []
        self.gains = []
        self.silences = []
        self.cache = {}
        self.arrays = None

    def steer(self, from_sample, azimuth, elevation, amplitude=40.0):
        gains = steering(azimuth, elevation, self.random, amplitude)
        self.gains.append((from_sample, gains))
        return gains

    def silence(self, first, last):
        self.silences.append((first, last))

    def send(self, start, pls, label="", period=2.0, **options):
        symbols = frame_stream(pls, self.random, **options)
        transmission = Transmission(start, pls, symbols, period, label)
        self.transmissions.append(transmission)
        self.arrays = None
        return transmission

    def carrier_phase(self, time):
        # Cycles, with the frequency in cycles per symbol of two samples
        return self.phase + self.frequency / (1 << 20) * time / 2

    def gains_at(self, sample):
        current = self.gains[0][1]
        for first, gains in self.gains:
            if first <= sample:
                current = gains
        return current

    def sample(self, sample):
        if sample in self.cache:
            return self.cache[sample]
        if any(first <= sample <= last for first, last in self.silences):
            value = [(0, 0)] * ELEMENT_COUNT
            self.cache[sample] = value
            return value

        if self.arrays is None:
            instants = numpy.concatenate([item.instants for item in self.transmissions])
            symbols = numpy.concatenate([item.symbols for item in self.transmissions])
            order = numpy.argsort(instants, kind="stable")
            self.arrays = (instants[order], symbols[order])
        instants, symbols = self.arrays

        # Pulse-shaped symbols, carrier, element gains and noise
        low = numpy.searchsorted(instants, sample - PULSE_SPAN)
        high = numpy.searchsorted(instants, sample + PULSE_SPAN)
        baseband = numpy.sum(symbols[low:high] * pulse(sample - instants[low:high]))
        carrier = numpy.exp(2j * numpy.pi * self.carrier_phase(sample))
        random = numpy.random.default_rng([self.seed, sample])
        noise = self.noise * (random.standard_normal(ELEMENT_COUNT)
                              + 1j * random.standard_normal(ELEMENT_COUNT))
        field = self.gains_at(sample) * baseband * carrier + noise

        # Round and saturate to 8 bits
        real = numpy.clip(numpy.floor(field.real + 0.5), -128, 127).astype(int)
        imaginary = numpy.clip(numpy.floor(field.imag + 0.5), -128, 127).astype(int)
        value = [(int(part), int(other)) for part, other in zip(real, imaginary)]
        self.cache[sample] = value
        return value

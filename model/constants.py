# Model constants

import math
import pathlib
import re
from fractions import Fraction

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "trk_pkg.sv"


def read_taps(path=PACKAGE_FILE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise RuntimeError(f"no TAPS parameter in {path}")
    return int(match.group(1))


# Interpolator
TAPS = read_taps()
MU_BITS = 12

# Windows
HEADER_SYMBOLS = 90
PILOT_SYMBOLS = 36
PILOT_SPACING = 1476
PILOT_OFFSET = 54
AGE_LIMIT = 500
COUNTER_MODULUS = 1 << 24

# Block geometry
PARTITIONS = 4
ELEMENTS = 4
ELEMENT_COUNT = PARTITIONS * ELEMENTS
HISTORY_BLOCKS = 64

# Datapath widths
INTERP_BITS = 10
BLOCK_BITS = 16
SUM_BITS = 22
ENERGY_BITS = 48
WEIGHT_BITS = 10

# Power sequencer and registers
TIMEOUT_RESET = 4096
RESET_WEIGHT = 128


def taps_left(taps):
    return (taps - 1) // 2


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_away(value):
    if value < 0:
        return -round_half_away(-value)
    return math.floor(value + Fraction(1, 2))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value

# Frame table and windows

from dataclasses import dataclass

from .constants import HEADER_SYMBOLS, PILOT_OFFSET, PILOT_SPACING, PILOT_SYMBOLS, taps_left
from .reference import pls_fields

# First MODCOD, slots in a normal and a short frame
CONSTELLATIONS = (
    (1, 360, 90, "QPSK"),
    (12, 240, 60, "8PSK"),
    (18, 180, 45, "16APSK"),
    (24, 144, 36, "32APSK"),
    (29, None, None, "reserved"),
)
DUMMY_SLOTS = 36


def constellation(pls_code):
    modcod = pls_fields(pls_code)[0]
    if modcod == 0:
        return "dummy"
    return [name for first, _, _, name in CONSTELLATIONS if modcod >= first][-1]


def slot_count(pls_code):
    modcod, short, _ = pls_fields(pls_code)
    if modcod == 0:
        return DUMMY_SLOTS
    normal_slots, short_slots = [(normal, short_frame) for first, normal, short_frame, _ in CONSTELLATIONS
                                 if modcod >= first][-1]
    return short_slots if short else normal_slots


def pilot_count(pls_code):
    modcod, _, pilots = pls_fields(pls_code)
    slots = slot_count(pls_code)
    if modcod == 0 or slots is None or not pilots:
        return 0
    return (slots - 1) // 16


def frame_symbols(pls_code):
    slots = slot_count(pls_code)
    if slots is None:
        return None
    return HEADER_SYMBOLS + 90 * slots + PILOT_SYMBOLS * pilot_count(pls_code)


def pilot_offset(block):
    return PILOT_SPACING * block + PILOT_OFFSET


@dataclass
class Window:
    frame: object
    block: int
    offset: int
    symbols: int
    start: int
    end: int

    @property
    def is_header(self):
        return self.block == 0

    @property
    def rows(self):
        return self.end - self.start + 1

    @property
    def name(self):
        kind = "header" if self.is_header else f"pilot {self.block}"
        return f"{self.frame.label} {kind}"


def frame_windows(frame, position, taps):
    left = taps_left(taps)
    windows = []
    blocks = [(0, 0, HEADER_SYMBOLS)]
    blocks += [(block, pilot_offset(block), PILOT_SYMBOLS)
               for block in range(1, pilot_count(frame.pls) + 1)]
    for block, offset, symbols in blocks:
        start = position + 2 * offset - left
        end = position + 2 * (offset + symbols - 1) + taps - 1 - left
        windows.append(Window(frame, block, offset, symbols, start, end))
    return windows

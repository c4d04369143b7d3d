# Case generator

import argparse
import math
import pathlib
import sys

from . import margins, tracker
from .case import Access, Case, Estimate, Gap, PowerLoss, Preset, Reset, write_case
from .constants import HEADER_SYMBOLS, REPOSITORY
from .signal import Transmitter

COMMAND = "python3 -m model.make_cases"
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"

# Register addresses
PWR_CMD = 0x100
PWR_STATUS = 0x104
PWR_ERR = 0x108
PL_CODE = 0x110
WLOAD = 0x118
WHOLD = 0x11C
WINIT = 0x140
WGT = 0x180
SCRATCH = 0x004
ID = 0x000


def pls(modcod, short=True, pilots=True):
    return modcod << 2 | int(short) << 1 | int(pilots)


def counter(name):
    return tracker.register_address(name)


class Builder:

    def __init__(self, name, title, seed, frequency=0, phase=0.25, switch=(200, 300)):
        self.signal = Transmitter(seed, frequency, phase)
        self.case = Case(name, title, 0, switch[0], switch[1], self.signal)
        self.random = self.signal.random
        self.restarts = []

    def base(self, sample):
        return max([start for start in self.restarts if start <= sample], default=0)

    def restart(self, sample, cycles=40):
        self.restarts.append(sample)
        self.case.add(Gap(sample, cycles))

    def send(self, start, pls_code, label, delay=None, offer=None, deviation=0, exempt=False,
             **options):
        transmission = self.signal.send(start, pls_code, label, **options)
        if delay is None and offer is None:
            delay = int(self.random.integers(10, 61))
        if offer is None:
            last = start + (HEADER_SYMBOLS - 1) * transmission.period
            offer = math.ceil(last + 2 * delay)
        self.report(transmission, offer, deviation, exempt)
        return transmission

    def report(self, transmission, offer, deviation=0, exempt=False):
        scaled = round((transmission.start - self.base(offer)) * 4096) + deviation
        phase = round((self.signal.carrier_phase(transmission.start) % 1) * 65536) % 65536
        estimate = Estimate(offer, scaled >> 12, self.signal.frequency, phase, scaled & 0xFFF,
                            transmission.pls, transmission.label, exempt)
        return self.case.add(estimate)

    def write(self, sample, address, data):
        return self.case.add(Access(sample, address, data, write=True))

    def read(self, sample, address):
        return self.case.add(Access(sample, address))

    def finish(self, samples, figure_window=None):
        self.case.samples = samples
        self.case.figure_window = figure_window
        return self.case


def next_start(transmission):
    return transmission.start + len(transmission.symbols) * transmission.period


# Cases

def workload():
    builder = Builder("workload", "sustained tracking over short frames of every constellation",
                      seed=11, frequency=315, phase=0.3)
    builder.signal.steer(0, azimuth=0.6, elevation=0.5)
    builder.write(10, PL_CODE, 0x01234)

    start = 2000.3
    frames = []
    for number, modcod in enumerate((25, 4, 13, 19, 27, 6), start=1):
        frames.append(builder.send(start, pls(modcod), f"frame {number}",
                                   code=0x01234, length=None if number < 6 else HEADER_SYMBOLS * 3))
        start = next_start(frames[-1])

    builder.read(20000, WGT + 4 * 7)
    window = (math.floor(frames[1].start), math.floor(frames[-1].start))
    return builder.finish(math.floor(frames[-1].start) + 600, window)


def dr1_offset():
    builder = Builder("dr1_offset", "16APSK normal frame with eleven pilot blocks at 0.008 cycles per symbol",
                      seed=12, frequency=8389, phase=0.71)
    builder.signal.steer(0, azimuth=2.1, elevation=0.7)
    builder.write(10, PL_CODE, 1000)

    frame = builder.send(1200.55, pls(20, short=False), "frame 1", code=1000)
    last = builder.send(next_start(frame), pls(3), "frame 2", code=1000, length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def dr2_8psk_normal():
    builder = Builder("dr2_8psk_normal", "8PSK normal frame, 14 pilot windows, next header at pilot 15's place",
                      seed=13, frequency=-1200, phase=0.05)
    builder.signal.steer(0, azimuth=-0.9, elevation=0.3)

    frame = builder.send(1000.2, pls(14, short=False), "frame 1")
    last = builder.send(next_start(frame), pls(5), "frame 2", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def dr2_32apsk_normal():
    builder = Builder("dr2_32apsk_normal", "32APSK normal frame, 8 pilot windows, next header at pilot 9's place",
                      seed=14, frequency=2100, phase=0.9)
    builder.signal.steer(0, azimuth=1.3, elevation=0.45)

    frame = builder.send(1000.8, pls(26, short=False), "frame 1")
    last = builder.send(next_start(frame), pls(5), "frame 2", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def dr2_short():
    builder = Builder("dr2_short", "short frames with and without pilots and a dummy frame",
                      seed=15, frequency=700, phase=0.4)
    builder.signal.steer(0, azimuth=0.2, elevation=0.6)

    first = builder.send(1000.1, pls(21), "frame 1 (16APSK, pilots)")
    second = builder.send(next_start(first), pls(27, pilots=False), "frame 2 (32APSK, no pilots)")
    third = builder.send(next_start(second), pls(0, pilots=True), "frame 3 (dummy, pilot bit set)")
    last = builder.send(next_start(third), pls(8), "frame 4", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def dr3_slip():
    builder = Builder("dr3_slip", "header sequences without and with a timing drift",
                      seed=16, frequency=-400, phase=0.15)
    builder.signal.steer(0, azimuth=-2.4, elevation=0.35)

    # Report deviations in 1/4096 sample around the threshold of 512
    start = 1000.45
    plan = [(pls(25), 0, "frame 1"), (pls(26), 512, "frame 2 (+512, no slip)"),
            (pls(24), -1, "frame 3 (-1, 513 from frame 2, slip)"),
            (pls(0), -1, "frame 4 (dummy, on time)")]
    frames = []
    for pls_code, deviation, label in plan:
        frames.append(builder.send(start, pls_code, label, deviation=deviation))
        start = next_start(frames[-1])
    builder.read(math.floor(frames[3].start) + 3000, counter("SLIP"))

    # Send a reserved frame of unknown length, then drift by 3e-5
    reserved = builder.send(start, pls(30), "frame 5 (reserved)", length_if_unknown=700)
    start = next_start(reserved) + 0.3
    period = 2 * (1 + 3e-5)
    for number in (6, 7):
        frames.append(builder.send(start, pls(27), f"frame {number} (drifting)", period=period))
        start = next_start(frames[-1])
    last = builder.send(start, pls(27), "frame 8 (drifting)", period=period, length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def late():
    builder = Builder("late", "header reports at and beyond the age limit, and a superseding header",
                      seed=17, frequency=150, phase=0.62)
    builder.signal.steer(0, azimuth=0.9, elevation=0.25)

    # Report at the 60-symbol limit, then beyond rule 3, then short of it
    first = builder.send(1000.4, pls(25), "frame 1 (60 symbols late)", delay=60)
    second = builder.send(next_start(first), pls(25), "frame 2 (age 560)",
                          offer=math.floor(next_start(first)) + 560)
    third = builder.send(next_start(second), pls(25), "frame 3 (age 440, cut after pilot 1)",
                         offer=math.floor(next_start(second)) + 440, length=2000)
    last = builder.send(next_start(third), pls(4), "frame 4 (supersedes frame 3)", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def rst():
    builder = Builder("rst", "rst_n with and without a stream restart",
                      seed=18, frequency=-900, phase=0.83)
    builder.signal.steer(0, azimuth=-0.4, elevation=0.55)
    builder.write(10, PL_CODE, 7)

    frames = [builder.send(1000.6, pls(25), "frame 1", code=7)]
    frames.append(builder.send(next_start(frames[0]), pls(25), "frame 2", code=7))

    # Reset with a restart, and offer an estimate during the reset
    reset_sample = math.floor(frames[1].start) + 1000
    builder.case.add(Reset(reset_sample, 20))
    builder.report(frames[1], reset_sample + 1, exempt=True)
    builder.report(frames[1], reset_sample + 650)
    builder.restart(reset_sample + 1300)
    builder.read(reset_sample + 2800, WGT)
    builder.read(reset_sample + 2800, WINIT)
    builder.read(reset_sample + 2800, PL_CODE)
    builder.read(reset_sample + 2800, counter("HDR_DROP_STREAM"))
    builder.read(reset_sample + 2800, counter("HDR_DROP_OFF"))
    builder.read(reset_sample + 2800, counter("HDR_ACCEPT"))
    builder.write(reset_sample + 2800, SCRATCH, 0x12345678)

    frames.append(builder.send(next_start(frames[1]), pls(25), "frame 3"))
    preset_sample = math.floor(frames[2].start) + 1800
    builder.case.add(Preset(preset_sample, 10))
    builder.read(preset_sample + 2500, SCRATCH)
    builder.read(preset_sample + 2500, ID)
    frames.append(builder.send(next_start(frames[2]), pls(25), "frame 4"))

    # Reset without a restart while the demodulator goes on reporting
    reset_sample = math.floor(frames[3].start) + 1100
    builder.case.add(Reset(reset_sample, 24))
    frames.append(builder.send(next_start(frames[3]), pls(25), "frame 5 (stream not started)"))
    builder.restart(math.floor(frames[4].start) + 1500)
    last = builder.send(next_start(frames[4]), pls(25), "frame 6", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def power():
    builder = Builder("power", "power cycles by command, back-to-back commands and a power-good loss",
                      seed=19, frequency=480, phase=0.12, switch=(300, 700))
    builder.signal.steer(0, azimuth=1.8, elevation=0.65)

    frames = [builder.send(1000.7, pls(25), "frame 1")]
    frames.append(builder.send(next_start(frames[0]), pls(25), "frame 2"))

    # Power down after frame 2's first pilot, up within frame 4's header
    down = math.floor(frames[1].start) + 4000
    builder.write(down, PWR_CMD, 1)
    builder.read(down + 1000, PWR_STATUS)
    builder.read(down + 1000, WGT + 4 * 9)
    frames.append(builder.send(next_start(frames[1]), pls(25), "frame 3 (partitions off)"))
    fourth_start = next_start(frames[2])
    builder.write(math.floor(fourth_start), PWR_CMD, 2)
    frames.append(builder.send(fourth_start, pls(25), "frame 4 (header rows before power-up)",
                               exempt=True))

    # Send back-to-back commands against the late power-good
    cycle_sample = math.floor(frames[3].start) + 4000
    builder.write(cycle_sample, PWR_CMD, 1)
    builder.write(cycle_sample, PWR_CMD, 2)
    builder.read(cycle_sample + 1000, PWR_STATUS)
    builder.read(cycle_sample + 1000, PWR_ERR)
    frames.append(builder.send(next_start(frames[3]), pls(25), "frame 5"))

    # Drop power-good unexpectedly
    loss_sample = math.floor(frames[4].start) + 4000
    builder.case.add(PowerLoss(loss_sample, 300))
    builder.read(loss_sample + 700, PWR_ERR)
    builder.write(loss_sample + 700, PWR_ERR, 4)
    builder.read(loss_sample + 700, PWR_ERR)
    builder.read(loss_sample + 700, PWR_STATUS)
    last = builder.send(next_start(frames[4]), pls(25), "frame 6", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def restart():
    builder = Builder("restart", "stream restarts in the middle of a frame and at a header",
                      seed=20, frequency=-260, phase=0.47)
    builder.signal.steer(0, azimuth=2.9, elevation=0.4)

    first = builder.send(1000.35, pls(26), "frame 1")
    builder.restart(math.floor(first.start) + 4000)
    second = builder.send(next_start(first), pls(26), "frame 2")

    # Restart at frame 3's first sample, so its header window needs a row from before
    third_start = next_start(second)
    builder.restart(math.floor(third_start))
    third = builder.send(third_start, pls(26), "frame 3 (header at position 0)", exempt=True)
    last = builder.send(next_start(third), pls(26), "frame 4", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def wload():
    builder = Builder("wload", "WINIT and WLOAD against normalizer updates, and a zero-energy result",
                      seed=21, frequency=90, phase=0.2)
    builder.signal.steer(0, azimuth=-1.5, elevation=0.5)

    # Read a reserved frame's header over zero samples
    builder.signal.silence(0, 1400)
    builder.send(800.0, pls(29, short=False, pilots=False), "frame 0 (zero samples)", offer=1050,
                 length_if_unknown=200)

    # Load every WINIT, then WLOAD
    load_sample = 1800
    for element in range(16):
        real = int(builder.random.integers(-300, 300))
        imaginary = int(builder.random.integers(-300, 300))
        builder.write(load_sample, WINIT + 4 * element, (imaginary & 0x3FF) << 10 | real & 0x3FF)
    builder.write(load_sample, WLOAD, 1)
    builder.read(load_sample + 900, WGT + 4 * 3)
    builder.read(load_sample + 900, WINIT + 4 * 3)

    first = builder.send(3400.3, pls(26), "frame 1")

    # Reload with one element changed between two pilots
    reload_sample = math.floor(first.start) + 3900
    builder.write(reload_sample, WINIT + 4 * 5, 0x0007F)
    builder.write(reload_sample, WLOAD, 1)
    builder.read(reload_sample + 900, WGT + 4 * 5)
    last = builder.send(next_start(first), pls(26), "frame 2", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def plcode():
    builder = Builder("plcode", "Gold code loads, one covering a pilot window",
                      seed=22, frequency=33, phase=0.58)
    builder.signal.steer(0, azimuth=0.1, elevation=0.2)
    first_code = 3000
    second_code = 9000
    builder.write(10, PL_CODE, first_code)

    first = builder.send(1500.6, pls(25), "frame 1", code=first_code)
    builder.write(math.floor(first.start) + 5000, PL_CODE, second_code)
    second = builder.send(next_start(first), pls(25), "frame 2", code=second_code)
    builder.read(math.floor(second.start) + 4500, PL_CODE)
    last = builder.send(next_start(second), pls(25), "frame 3", code=second_code,
                        length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def history():
    builder = Builder("history", "72 header windows, so the smoother's history wraps",
                      seed=23, frequency=-75, phase=0.33)
    builder.signal.steer(0, azimuth=0.4, elevation=0.3)

    start = 1000.25
    frames = []
    for number in range(1, 73):
        options = {"length_if_unknown": 180}
        if number == 10:
            options = {"length_if_unknown": 100, "offer": math.floor(start) + 450, "exempt": True}
        if number == 11:
            # Offer while frame 10's late header window is read, so the estimate waits in its register
            options = {"offer": math.floor(frames[-1].start) + 470, "exempt": True, **options}
        if number == 37:
            builder.signal.steer(math.floor(start) - 50, azimuth=-1.1, elevation=0.5)
        frames.append(builder.send(start, pls(29 + number % 3), f"frame {number}", **options))
        start = next_start(frames[-1])
    return builder.finish(math.floor(start) + 400)


def strong():
    builder = Builder("strong", "clipped 8-bit samples that saturate the header's block sums both ways",
                      seed=24, frequency=0, phase=0.0)

    # Turn the columns a quarter cycle apart, so the header sums saturate at +I, +Q, -I and -Q
    builder.signal.steer(0, azimuth=0.0, elevation=math.asin(0.5), amplitude=400.0)

    first = builder.send(1000.5, pls(25), "frame 1")
    last = builder.send(next_start(first), pls(25), "frame 2", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


def whold():
    builder = Builder("whold", "weight hold over results, WLOAD, a loss, a power cycle and both resets",
                      seed=25, frequency=-340, phase=0.56, switch=(300, 700))
    builder.signal.steer(0, azimuth=1.1, elevation=0.6)

    # Set the hold after frame 1's first pilot, with bits 31:1 ignored
    frames = [builder.send(1000.15, pls(25), "frame 1")]
    quiet = math.floor(frames[0].start) + 4000
    builder.write(quiet, WHOLD, 0xFFFFFFFF)
    builder.read(quiet, WHOLD)
    builder.read(quiet, WGT + 4 * 2)

    # Load WINIT under the hold
    frames.append(builder.send(next_start(frames[0]), pls(25), "frame 2 (held)"))
    quiet = math.floor(frames[1].start) + 4000
    builder.read(quiet, WGT + 4 * 2)
    builder.read(quiet, counter("WGT_UPDATE"))
    for element in range(16):
        real = int(builder.random.integers(-300, 300))
        imaginary = int(builder.random.integers(-300, 300))
        builder.write(quiet, WINIT + 4 * element, (imaginary & 0x3FF) << 10 | real & 0x3FF)
    builder.write(quiet, WLOAD, 1)
    builder.read(quiet + 900, WGT + 4 * 5)

    # Drop power-good under the hold
    frames.append(builder.send(next_start(frames[1]), pls(25), "frame 3 (held)"))
    loss_sample = math.floor(frames[2].start) + 4000
    builder.case.add(PowerLoss(loss_sample, 300))
    frames.append(builder.send(next_start(frames[2]), pls(25), "frame 4 (held)"))
    quiet = math.floor(frames[3].start) + 1000
    builder.read(quiet, PWR_ERR)
    builder.write(quiet, PWR_ERR, 4)
    builder.read(quiet, WHOLD)
    builder.read(quiet, WGT + 4 * 5)

    # Power down and up under the hold
    down = math.floor(frames[3].start) + 4000
    builder.write(down, PWR_CMD, 1)
    builder.read(down + 1000, PWR_STATUS)
    builder.read(down + 1000, WHOLD)
    frames.append(builder.send(next_start(frames[3]), pls(25), "frame 5 (partitions off)"))
    builder.write(math.floor(frames[4].start) + 4000, SCRATCH, 0x5CA1AB1E)
    sixth_start = next_start(frames[4])
    builder.write(math.floor(sixth_start), PWR_CMD, 2)
    frames.append(builder.send(sixth_start, pls(25), "frame 6 (header rows before power-up, held)",
                               exempt=True))

    # Reset the APB slave alone under the hold
    builder.case.add(Preset(math.floor(frames[5].start) + 4000, 10))
    frames.append(builder.send(next_start(frames[5]), pls(25), "frame 7 (held until pilot 2)"))
    quiet = math.floor(frames[6].start) + 4000
    builder.read(quiet, SCRATCH)
    builder.read(quiet, WHOLD)
    builder.read(quiet, WGT + 4 * 5)
    builder.read(quiet, counter("WGT_UPDATE"))
    builder.read(quiet, counter("RESULT_CANCEL"))

    # Clear the hold, so pilot 2 goes through
    builder.write(quiet, WHOLD, 0xFFFFFFFE)
    builder.read(quiet, WHOLD)
    frames.append(builder.send(next_start(frames[6]), pls(25), "frame 8"))
    quiet = math.floor(frames[7].start) + 4000
    builder.read(quiet, WGT + 4 * 2)
    builder.write(quiet, WHOLD, 1)
    builder.read(quiet, WHOLD)

    # Reset the clk domain in mid-traffic under the hold, then restart the stream
    frames.append(builder.send(next_start(frames[7]), pls(25), "frame 9 (header held)"))
    reset_sample = math.floor(frames[8].start) + 1000
    builder.case.add(Reset(reset_sample, 24))
    builder.restart(reset_sample + 1300)
    builder.read(reset_sample + 2800, WHOLD)
    builder.read(reset_sample + 2800, WGT + 4 * 2)
    builder.read(reset_sample + 2800, WGT)
    frames.append(builder.send(next_start(frames[8]), pls(25), "frame 10"))
    last = builder.send(next_start(frames[9]), pls(25), "frame 11", length=HEADER_SYMBOLS * 3)
    return builder.finish(math.floor(last.start) + 600)


CASES = (workload, dr1_offset, dr2_8psk_normal, dr2_32apsk_normal, dr2_short, dr3_slip, late, rst,
         power, restart, wload, plcode, history, strong, whold)


def build(function):
    case = function()
    outcome = tracker.run(case)
    violations = margins.check(outcome)
    return case, outcome, violations


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--directory", default=str(CASES_DIRECTORY))
    options = parser.parse_args(arguments)

    directory = pathlib.Path(options.directory)
    directory.mkdir(parents=True, exist_ok=True)
    failed = False
    for function in CASES:
        if options.names and function.__name__ not in options.names:
            continue
        case, outcome, violations = build(function)
        if violations:
            failed = True
            print(f"{case.name}: {len(violations)} margin violations")
            for violation in violations[:20]:
                print(f"  {violation}")
            continue
        write_case(directory / f"{case.name}.case", case, outcome, COMMAND)
        counts = " ".join(f"{name}={value}" for name, value in outcome.counters.items() if value)
        print(f"{case.name}: {case.samples} samples, {len(outcome.updates)} weights, {counts}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# Tracker at sample-time granularity

import math
from dataclasses import dataclass, field

from . import sequencer
from .case import Access, Estimate, Gap, PowerLoss, Preset, Reset
from .constants import AGE_LIMIT, COUNTER_MODULUS, ELEMENTS, PARTITIONS, TAPS, TIMEOUT_RESET
from .datapath import Partition
from .framing import frame_symbols, frame_windows
from .normalizer import normalize, pack_weight, reset_weights, unpack_weight
from .reference import reference_symbols

COUNTERS = ("HDR_ACCEPT", "HDR_DROP_STREAM", "HDR_DROP_OFF", "WIN_DROP", "WIN_DONE", "SLIP",
            "ZERO_ENERGY", "WGT_UPDATE", "RESULT_CANCEL")
COUNTER_BASE = 0x200
WHOLD = 0x11C
IDENTIFICATION = 0x4F54524B
NEVER = math.inf

# Latencies in cycles, as nominal values or as (least, nominal, most) for the margin check
READ_PIPELINE = 2
RESULT_LATENCY = 48
CLOCK_ACCESS = (2, 16, 32)
CLOCK_ACCESS_LENGTH = (4, 20, 36)
PCLK_ACCESS = (1, 3, 6)
PCLK_ACCESS_LENGTH = (4, 5, 8)
RELEASE_EDGES = 3
POWER_SLACK = 64
CODE_SLACK = 4


@dataclass
class Update:
    time: int
    sample: int
    words: list
    label: str


@dataclass
class WindowLog:
    window: object
    base: int
    first_sample: int
    last_sample: int
    activity: tuple = None
    outcome: str = "pending"
    due: float = NEVER
    age: int = None
    reason: str = ""


@dataclass
class Mark:
    kind: str
    low: float
    high: float
    label: str
    exempt: bool = False
    frame: object = None


@dataclass
class Outcome:
    updates: list = field(default_factory=list)
    results: list = field(default_factory=list)
    held: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    windows: list = field(default_factory=list)
    marks: list = field(default_factory=list)
    estimates: list = field(default_factory=list)
    samples: set = field(default_factory=set)
    violations: list = field(default_factory=list)


class StreamTimeline:

    def __init__(self, samples, gaps):
        self.samples = samples
        self.gaps = sorted((gap.sample, gap.cycles) for gap in gaps)

    def cycle(self, sample):
        return 4 * sample + sum(cycles for start, cycles in self.gaps if start <= sample)

    def completed(self, time):
        # Samples whose fourth beat was accepted before this cycle
        low, high = 0, self.samples
        while low < high:
            middle = (low + high) // 2
            if self.cycle(middle) + 4 <= time:
                low = middle + 1
            else:
                high = middle
        return low

    def sample_at(self, time):
        if time == NEVER:
            return self.samples
        return max(0, self.completed(time + 4) - 1)

    def row_complete(self, sample):
        if sample >= self.samples:
            return NEVER
        return self.cycle(sample) + 4


class Tracker:

    def __init__(self, case, taps=TAPS):
        self.case = case
        self.taps = taps
        self.signal = case.signal
        self.timeline = StreamTimeline(case.samples, case.of_type(Gap))
        self.outcome = Outcome()

        # Start the clk domain registers at their reset values
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.weights = reset_weights()
        self.initial = reset_weights()
        self.hold = False
        self.code = 0
        self.code_ready = 0
        self.power_errors = 0
        self.scratch = 0

        # Start the stream at sample 0 with no frame open
        self.stream_started = True
        self.base = 0
        self.in_reset = False
        self.ready_time = 0
        self.now = 0
        self.pending = []
        self.reading = None
        self.previous_header = None
        self.offers = []

        # Let the partitions come up by themselves after the bench's reset
        self.parts_up = False
        self.up_time = NEVER
        self.partitions = None

    # Stimulus

    def schedule_accesses(self):
        accesses = self.case.of_type(Access)
        low_end = high_end = nominal_end = 0
        timed = []
        for access in accesses:
            start = self.timeline.cycle(access.sample)
            clock_domain = access.address >= 0x100
            effect = CLOCK_ACCESS if clock_domain else PCLK_ACCESS
            length = CLOCK_ACCESS_LENGTH if clock_domain else PCLK_ACCESS_LENGTH
            low_start = max(start, low_end)
            nominal_start = max(start, nominal_end)
            high_start = max(start, high_end)
            timed.append((nominal_start + effect[1], low_start + effect[0], high_start + effect[2], access))
            low_end = low_start + length[0]
            nominal_end = nominal_start + length[1]
            high_end = high_start + length[2]
        return timed

    def build_events(self):
        events = []
        order = {"reset": 0, "release": 1, "restart": 2, "power": 3, "error": 4, "preset": 5,
                 "access": 6, "offer": 7}

        def add(time, kind, payload=None):
            events.append((time, order[kind], len(events), kind, payload))

        resets = []
        for reset in self.case.of_type(Reset):
            start = self.timeline.cycle(reset.sample)
            release = start + reset.cycles + RELEASE_EDGES
            resets.append((start, release))
            add(start, "reset", reset)
            add(release, "release", reset)
            self.outcome.marks.append(Mark("reset", start, release, f"reset at sample {reset.sample}"))

        for gap in self.case.of_type(Gap):
            start = self.timeline.cycle(gap.sample)
            add(start, "restart", gap)
            self.outcome.marks.append(Mark("restart", start - gap.cycles, start,
                                           f"restart at sample {gap.sample}"))

        for preset in self.case.of_type(Preset):
            start = self.timeline.cycle(preset.sample)
            add(start, "preset", preset)
            self.outcome.marks.append(Mark("preset", start, start + preset.cycles + RELEASE_EDGES,
                                           f"preset at sample {preset.sample}"))

        commands = []
        for nominal, low, high, access in self.schedule_accesses():
            add(nominal, "access", access)
            kind = "write" if access.write else "read"
            label = f"APB {kind} {access.address:03x} at sample {access.sample}"
            self.outcome.marks.append(Mark(kind, low, high, label))
            if access.write and access.address == 0x100 and access.data in (1, 2):
                commands.append((nominal, access.data))
            if access.write and access.address == 0x110:
                code = access.data & 0x3FFFF
                self.outcome.marks.append(Mark("code", low + code, high + code + CODE_SLACK,
                                               f"end of code load from sample {access.sample}"))

        losses = []
        for loss in self.case.of_type(PowerLoss):
            start = self.timeline.cycle(loss.sample)
            losses.append((start, start + loss.cycles))
            self.outcome.marks.append(Mark("loss", start, start + loss.cycles,
                                           f"power-good loss at sample {loss.sample}"))

        # Run the power sequencer on the commands, losses and resets
        end = self.timeline.cycle(self.case.samples) + 1000
        self.power = sequencer.simulate(self.case.switch_on, self.case.switch_off, commands, losses,
                                        resets, end)
        for transition in self.power.transitions:
            add(transition.time, "power", transition)
            name = sequencer.STATE_NAMES[transition.state]
            low = -NEVER if transition.time == 0 else transition.time - POWER_SLACK
            self.outcome.marks.append(Mark("power", low, transition.time + POWER_SLACK,
                                           f"{name} near sample {self.timeline.sample_at(transition.time)}"))
        for time, bit in self.power.errors:
            add(time, "error", bit)

        for estimate in self.case.of_type(Estimate):
            add(self.timeline.cycle(estimate.sample), "offer", estimate)
        return sorted(events)

    # Main loop

    def run(self):
        for time, _, _, kind, payload in self.build_events():
            self.advance(time)
            getattr(self, "on_" + kind)(time, payload)
        self.advance(NEVER)

        # Leave the windows still due at the end unread
        for log in self.pending:
            self.close_log(log, "pending", self.timeline.row_complete(log.last_sample))
        self.outcome.counters = dict(self.counters)
        self.collect_samples()
        return self.outcome

    def advance(self, limit):
        while True:
            if self.reading is not None:
                log, finish = self.reading
                if finish >= limit:
                    return
                self.finish_read(log, finish)
                continue

            offer_time = NEVER
            if self.offers and not self.in_reset:
                offer_time = max(self.offers[0][0], self.now, self.ready_time)
            due = NEVER
            if self.pending:
                due = max(self.now, self.timeline.row_complete(self.pending[0].last_sample))

            if offer_time <= due and offer_time < limit:
                self.take(offer_time, self.offers.pop(0)[1])
            elif due < limit:
                self.start(due, self.pending.pop(0))
            else:
                return

    # Estimates

    def on_offer(self, time, estimate):
        self.offers.append((time, estimate))

    def take(self, time, estimate):
        self.now = time + 1
        mark = Mark("estimate", time, time + 8, f"{estimate.label} estimate", estimate.exempt)
        self.outcome.marks.append(mark)

        if not self.stream_started:
            self.count("HDR_DROP_STREAM")
            result = "dropped, stream not started"
        else:
            self.check_slip(estimate)
            if not self.parts_up:
                self.count("HDR_DROP_OFF")
                result = "dropped, partitions not up"
            else:
                self.count("HDR_ACCEPT")
                result = "accepted"
                mark.frame = estimate
                self.open_frame(time, estimate)
        self.outcome.estimates.append((time, estimate, result))

    def check_slip(self, estimate):
        value = 4096 * estimate.position + estimate.mu
        if self.previous_header is not None and self.previous_header[1] is not None:
            expected = self.previous_header[0] + 8192 * self.previous_header[1]
            difference = (value - expected) % (1 << 36)
            if difference >= 1 << 35:
                difference -= 1 << 36
            if abs(difference) > 512:
                self.count("SLIP")
        self.previous_header = (value, frame_symbols(estimate.pls))

    def open_frame(self, time, estimate):
        self.cancel(time, "superseded")
        for window in frame_windows(estimate, estimate.position, self.taps):
            log = WindowLog(window, self.base, self.base + window.start, self.base + window.end)
            self.pending.append(log)
            self.outcome.windows.append(log)

    def cancel(self, time, reason):
        if self.reading is not None:
            log, _ = self.reading
            self.outcome.violations.append(f"{log.window.name} abandoned at sample "
                                           f"{self.timeline.sample_at(time)} ({reason})")
            self.close_log(log, "abandoned", time)
            self.reading = None
        for log in self.pending:
            log.reason = reason
            self.close_log(log, "cancelled", self.timeline.row_complete(log.last_sample))
        self.pending = []

    # Windows

    def start(self, time, log):
        window = log.window
        count = self.timeline.completed(time) - log.base
        log.due = time
        log.age = (count - window.start) % COUNTER_MODULUS
        first_row_time = self.timeline.row_complete(log.first_sample)

        # Apply rule 3
        reasons = []
        if log.age > AGE_LIMIT:
            reasons.append(f"age {log.age}")
        if window.start < 0:
            reasons.append("rows before the stream's start")
        if first_row_time < self.up_time:
            reasons.append("rows before the partitions' power-up")
        if not window.is_header and time < self.code_ready:
            reasons.append("code loading")
        if reasons:
            self.count("WIN_DROP")
            log.reason = ", ".join(reasons)
            self.close_log(log, "dropped", time)
            self.now = time + 1
            return

        finish = time + math.ceil(4 * window.rows / 3) + READ_PIPELINE
        self.reading = (log, finish)

    def finish_read(self, log, finish):
        window = log.window
        self.reading = None
        self.now = finish
        self.count("WIN_DONE")

        # Run the four partitions on the window's rows
        rows = [self.signal.sample(log.first_sample + row) for row in range(window.rows)]
        reference = reference_symbols(window.frame, window.offset, window.symbols, self.code)
        sums = []
        energy = 0
        results = []
        for partition_index, partition in enumerate(self.partitions):
            elements = slice(ELEMENTS * partition_index, ELEMENTS * (partition_index + 1))
            index = partition.smoother.block_index
            blocks = partition.accumulate([row[elements] for row in rows], window.frame.mu, reference)
            self.outcome.blocks.append((window.name, partition_index, index, blocks))
            sums += partition.smoother.sums
            energy += partition.smoother.energy()
            results.append((list(partition.smoother.sums), partition.smoother.energy()))
        self.outcome.results.append((window.name, results))

        # Normalize unless the energy is zero
        commit = finish + RESULT_LATENCY
        self.close_log(log, "done", commit)
        if energy == 0:
            self.count("ZERO_ENERGY")
            return

        # Drop the result under the hold, without a count
        if self.hold:
            self.outcome.held.append(Update(commit, self.timeline.sample_at(commit),
                                            [pack_weight(weight) for weight in normalize(sums, energy)],
                                            f"{window.name} read"))
            return
        self.count("WGT_UPDATE")
        self.set_weights(commit, normalize(sums, energy), f"{window.name} read")

    def close_log(self, log, outcome, end):
        log.outcome = outcome
        start = self.timeline.row_complete(log.first_sample) - 4
        log.activity = (start, end)

    def set_weights(self, time, weights, label):
        self.weights = list(weights)
        words = [pack_weight(weight) for weight in weights]
        self.outcome.updates.append(Update(time, self.timeline.sample_at(time), words, label))

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    # Stream, reset and power events

    def on_restart(self, time, gap):
        for offer_time, estimate in list(self.offers):
            if offer_time < time and not self.in_reset:
                # Drop the estimate in the register, the bench still holds any later one
                self.offers.remove((offer_time, estimate))
                self.count("HDR_DROP_STREAM")
                self.outcome.estimates.append((time, estimate, "dropped at a restart"))
                break
        self.cancel(time, "restart")
        self.stream_started = not self.in_reset
        self.base = gap.sample
        self.previous_header = None

    def on_reset(self, time, reset):
        self.cancel(time, "reset")
        self.in_reset = True
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.weights = reset_weights()
        self.initial = reset_weights()
        self.hold = False
        self.code = 0
        self.code_ready = 0
        self.power_errors = 0
        self.stream_started = False
        self.previous_header = None
        self.offers = [(offer_time, estimate) for offer_time, estimate in self.offers
                       if offer_time >= time]

    def on_release(self, time, reset):
        self.in_reset = False
        self.ready_time = time
        self.now = max(self.now, time)

    def on_preset(self, time, preset):
        self.scratch = 0

    def on_power(self, time, transition):
        if transition.state == sequencer.UP and not self.parts_up:
            self.parts_up = True
            self.up_time = time
            self.partitions = [Partition(self.taps) for _ in range(PARTITIONS)]
        elif transition.state != sequencer.UP and self.parts_up:
            self.parts_up = False
            self.cancel(time, "power")

    def on_error(self, time, bit):
        self.power_errors |= bit

    # Registers

    def on_access(self, time, access):
        if access.write:
            self.write_register(time, access.address, access.data)
        else:
            access.value = self.read_register(time, access.address)

    def write_register(self, time, address, data):
        if address == 0x004:
            self.scratch = data
        elif address == 0x100:
            pass
        elif address == 0x108:
            self.power_errors &= ~data
        elif address == 0x110:
            self.code = data & 0x3FFFF
            self.code_ready = time + self.code + CODE_SLACK
        elif address == 0x118:
            if data == 1:
                self.set_weights(time, self.initial, "WLOAD")
        elif address == WHOLD:
            self.hold = bool(data & 1)
        elif 0x140 <= address < 0x180:
            self.initial[(address - 0x140) // 4] = unpack_weight(data & 0xFFFFF)
        else:
            raise ValueError(f"write to {address:03x} is not modelled")

    def read_register(self, time, address):
        if address == 0x000:
            return IDENTIFICATION
        if address == 0x004:
            return self.scratch
        if address == 0x104:
            transition = self.power.at(time)
            good = self.power.good(time - 2)
            clamps_open = int(transition.state == sequencer.UP and self.power.good(time) == 1)
            held = int(transition.held != 0)
            return (transition.state | transition.request << 3 | good << 4 | clamps_open << 5
                    | held << 6)
        if address == 0x108:
            return self.power_errors
        if address == 0x10C:
            return TIMEOUT_RESET
        if address == 0x110:
            return self.code
        if address == WHOLD:
            return int(self.hold)
        if 0x140 <= address < 0x180:
            return pack_weight(self.initial[(address - 0x140) // 4])
        if 0x180 <= address < 0x1C0:
            return pack_weight(self.weights[(address - 0x180) // 4])
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTERS):
            return self.counters[COUNTERS[(address - COUNTER_BASE) // 4]]
        raise ValueError(f"read of {address:03x} is not modelled")

    # Samples

    def collect_samples(self):
        for log in self.outcome.windows:
            for sample in range(max(0, log.first_sample), min(self.case.samples, log.last_sample + 1)):
                self.outcome.samples.add(sample)


def run(case, taps=TAPS):
    return Tracker(case, taps).run()


def register_address(name):
    return COUNTER_BASE + 4 * COUNTERS.index(name)


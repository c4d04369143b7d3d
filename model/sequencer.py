# Power sequencer

from dataclasses import dataclass, field

from .constants import TIMEOUT_RESET

UP, DOWN_WAIT, OFF, UP_WAIT, UP_RESET, UP_OPEN = range(6)
STATE_NAMES = ("UP", "DOWN_WAIT", "OFF", "UP_WAIT", "UP_RESET", "UP_OPEN")
POWER_DOWN = 1
POWER_UP = 2
RESET_CYCLES = 16
OPEN_CYCLES = 4

# Error bits of PWR_ERR
DOWN_TIMEOUT = 1
UP_TIMEOUT = 2
LOSS = 4


@dataclass
class Transition:
    time: int
    state: int
    request: int
    held: int


@dataclass
class PowerTrace:
    transitions: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    good_edges: list = field(default_factory=list)

    def at(self, time):
        current = None
        for transition in self.transitions:
            if transition.time > time:
                break
            current = transition
        return current

    def good(self, time):
        level = 0
        for edge_time, edge_level in self.good_edges:
            if edge_time > time:
                break
            level = edge_level
        return level


class LoadSwitch:

    def __init__(self, on_cycles, off_cycles, losses):
        self.on_cycles = on_cycles
        self.off_cycles = off_cycles
        self.losses = losses
        self.pending = []
        self.output = 0

    def request(self, time, level):
        delay = self.on_cycles if level else self.off_cycles
        self.pending.append((time + delay, level))

    def good(self, time):
        while self.pending and self.pending[0][0] <= time:
            self.output = self.pending.pop(0)[1]
        forced = any(start <= time < end for start, end in self.losses)
        return self.output and not forced


def simulate(on_cycles, off_cycles, commands, losses, resets, end, timeout=TIMEOUT_RESET):
    # Cycle 0 drives beat 0 of sample 0, taken as the end of the bench's reset
    switch = LoadSwitch(on_cycles, off_cycles, losses)
    trace = PowerTrace()
    commands = sorted(commands)
    resets = sorted(resets)

    # Start from the reset values
    state, request, held, latch = UP_WAIT, 1, 0, 1
    good_sync = [0, 0]
    loss_sync = [1, 1]
    timer = 0
    switch.request(0, 1)
    trace.transitions.append(Transition(0, state, request, held))
    last_good = 0

    for time in range(end):
        good = int(switch.good(time))
        if good != last_good:
            trace.good_edges.append((time, good))
            last_good = good

        # Hold every register at its reset value while rst_n is low
        if any(start <= time < release for start, release in resets):
            if request == 0:
                switch.request(time, 1)
            if (state, request, held) != (UP_WAIT, 1, 0):
                trace.transitions.append(Transition(time, UP_WAIT, 1, 0))
            state, request, held, latch, timer = UP_WAIT, 1, 0, 1, 0
            good_sync = [0, 0]
            loss_sync = [1, 1]
            continue

        # Latch a loss at once, clear it in UP_WAIT while power-good is high
        if not good:
            latch = 1
        elif state == UP_WAIT:
            latch = 0
        good_sync = [good, good_sync[0]]
        loss_sync = [latch, loss_sync[0]]
        synced_good = good_sync[1]
        synced_loss = loss_sync[1]

        command = 0
        while commands and commands[0][0] <= time:
            command = commands.pop(0)[1]

        # Hold a command that the present state cannot carry out yet
        next_state, next_held = state, held
        waiting = state in (UP_WAIT, UP_RESET, UP_OPEN)
        if command == POWER_UP and state == DOWN_WAIT or command == POWER_DOWN and waiting:
            next_held = command
        elif command and held:
            raise ValueError(f"command {command} over a held one at cycle {time} is not modelled")
        limit = max(16 * timeout, 1) - 1

        if state == UP:
            if command == POWER_DOWN or held == POWER_DOWN:
                next_state, next_held = DOWN_WAIT, 0
                if synced_loss:
                    trace.errors.append((time, LOSS))
            elif synced_loss:
                trace.errors.append((time, LOSS))
                next_state = UP_WAIT
        elif state == DOWN_WAIT:
            if not synced_good:
                next_state = OFF
            elif timer >= limit:
                trace.errors.append((time, DOWN_TIMEOUT))
                next_state = OFF
        elif state == OFF:
            if command == POWER_UP or held == POWER_UP:
                next_state, next_held = UP_WAIT, 0
        elif state == UP_WAIT:
            if synced_good and not synced_loss:
                next_state = UP_RESET
            elif timer >= limit:
                trace.errors.append((time, UP_TIMEOUT))
                next_state, next_held = OFF, 0
        elif synced_loss:
            trace.errors.append((time, LOSS))
            next_state = UP_WAIT
        elif state == UP_RESET and timer >= RESET_CYCLES - 1:
            next_state = UP_OPEN
        elif state == UP_OPEN and timer >= OPEN_CYCLES - 1:
            next_state = UP

        # Drive the request from the next state
        next_request = 1 if next_state in (UP, UP_WAIT, UP_RESET, UP_OPEN) else 0
        if next_request != request:
            switch.request(time, next_request)
        timer = timer + 1 if next_state == state else 0
        if (next_state, next_request, next_held) != (state, request, held):
            trace.transitions.append(Transition(time + 1, next_state, next_request, next_held))
        state, request, held = next_state, next_request, next_held
    return trace

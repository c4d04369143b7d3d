# Event margins of a case

import math

EVENT_MARGIN = 4 * 600
ESTIMATE_MARGIN = 4 * 100
DISTURBING = ("reset", "restart", "preset", "power", "loss", "code", "write", "read")
READ_HAZARDS = ("reset", "restart", "preset", "power", "loss", "code")


def distance(first, second):
    return max(first[0] - second[1], second[0] - first[1])


def decision(log):
    # From the time a window is due, or would have been, to its last effect
    due = log.due if log.due != math.inf else log.activity[1]
    return due, log.activity[1]


def activity(log):
    # A cancelled window only needs its cancellation settled before it would have been due
    if log.outcome == "cancelled":
        return log.activity[1], log.activity[1]
    return log.activity


def excused(log):
    # An estimate placed against an event on purpose takes its header window along
    return log.window.is_header and log.window.frame.exempt


def check(outcome):
    violations = list(outcome.violations)
    windows = [log for log in outcome.windows if log.activity[0] != math.inf]
    marks = outcome.marks
    estimates = [mark for mark in marks if mark.kind == "estimate"]
    events = [mark for mark in marks if mark.kind in DISTURBING]

    # Events against the rows and results of every window
    for mark in events:
        for log in windows:
            if excused(log) or mark.kind == "code" and log.window.is_header:
                continue
            if distance((mark.low, mark.high), activity(log)) < EVENT_MARGIN:
                violations.append(f"{mark.label} is within 600 samples of {log.window.name}")

    # Estimates against the windows of other frames
    for mark in estimates:
        for log in windows:
            if mark.exempt or log.window.frame is mark.frame:
                continue
            if distance((mark.low, mark.high), decision(log)) < ESTIMATE_MARGIN:
                violations.append(f"{mark.label} is within 100 samples of {log.window.name}")

    # Estimates against events
    for mark in estimates:
        for event in events:
            if mark.exempt or event.kind == "code":
                continue
            if distance((mark.low, mark.high), (event.low, event.high)) < EVENT_MARGIN:
                violations.append(f"{mark.label} is within 600 samples of {event.label}")

    # Register reads and writes against state changes
    for mark in events:
        if mark.kind not in ("read", "write"):
            continue
        hazards = READ_HAZARDS if mark.kind == "read" else ("reset", "preset")
        for event in events:
            if event.kind in hazards and distance((mark.low, mark.high), (event.low, event.high)) < EVENT_MARGIN:
                violations.append(f"{mark.label} is within 600 samples of {event.label}")
    return violations

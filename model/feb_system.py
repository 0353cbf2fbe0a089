"""Transaction-level model of the Fornax-FEB top.

The model applies the header checks of the sample stream beat by beat, then runs every complete
window through the lane arithmetic and the claim table, one window at a time. It gives the
counters and the estimates that the top must produce for a stream, but no cycle timing: the
ring slots, dispatch to lanes, back-pressure, the four-lane round robin of the claim port, the
result FIFO and the idle time between beats are not modelled. A window is processed as if it were
finished at once, in arrival order unless a schedule says otherwise, and the expiry sweep checks
every entry before each event instead of in every cycle.

Because the lanes run in parallel, windows of different packets may claim in another order in
the hardware. ``run`` therefore takes a schedule that delays windows, and ``order_variants``
gives the schedules that a test case must agree under.
"""

import random
from dataclasses import dataclass, field

from feb_model import (KIND_DOWN, KIND_RELEASE, KIND_START, ClaimTable, analyse_window,
                       run_window)

COUNTERS = ["DROP_TAG", "DROP_START", "DROP_INACTIVE", "DROP_SHORT", "DROP_LONG", "WINDOWS",
            "ESTIMATES"]
WINDOW_BEATS = 513


def header_beat(kind, tag, ts, coarse):
    return (1 << 39) | (kind << 37) | ((tag & 31) << 32) | ((ts & 0x7FFFFF) << 9) | (coarse & 511)


def sample_beat(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def parse_header(beat):
    return (beat >> 37) & 3, (beat >> 32) & 31, (beat >> 9) & 0x7FFFFF, beat & 511


def parse_sample(beat):
    i = (beat >> 16) & 0xFFFF
    q = beat & 0xFFFF
    return i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q


@dataclass
class Event:
    kind: str
    position: int
    tag: int = 0
    ts: int = 0
    window: object = None


@dataclass
class Window:
    number: int
    tag: int
    kind: int
    ts: int
    coarse: int
    samples: list = field(default_factory=list)


@dataclass
class Ingest:
    events: list
    counters: dict
    windows: list


def ingest(beats, entries=13):
    counters = dict.fromkeys(COUNTERS, 0)
    events = []
    windows = []
    active = [False] * 32
    stuck = [False] * 32
    open_window = None
    complete = None
    long_counted = False

    def bump(name):
        counters[name] = min(counters[name] + 1, 0xFFFF)

    for position, beat in enumerate(beats):
        if not (beat >> 39) & 1:
            if open_window is not None:
                open_window.samples.append(parse_sample(beat))
                if len(open_window.samples) == 512:
                    windows.append(open_window)
                    events.append(Event("complete", position, open_window.tag, open_window.ts,
                                        open_window))
                    complete = open_window
                    long_counted = False
                    open_window = None
            elif complete is not None and not long_counted:
                bump("DROP_LONG")
                long_counted = True
            continue

        if open_window is not None:
            bump("DROP_SHORT")
            events.append(Event("short", position, open_window.tag))
        open_window = None
        complete = None

        kind, tag, ts, coarse = parse_header(beat)
        if tag >= entries:
            bump("DROP_TAG")
            continue

        # a start on a release-pending tag waits until the entry is freed, then is taken
        if kind == KIND_START:
            if active[tag]:
                bump("DROP_START")
                continue
            assert not stuck[tag], f"start on tag {tag} would wait for ever"
            active[tag] = True
            events.append(Event("start", position, tag, ts))
        elif not active[tag]:
            bump("DROP_INACTIVE")
            continue

        if kind == KIND_RELEASE:
            active[tag] = False
            events.append(Event("release", position, tag, ts))
            continue

        events.append(Event("open", position, tag, ts))
        open_window = Window(len(windows), tag, kind, ts, coarse)

    # an unfinished window holds its entry for ever
    if open_window is not None:
        stuck[open_window.tag] = True
    return Ingest(events, counters, windows)


def schedule(events, delays=None, pauses=()):
    """Processing order of the events: each complete window moved later by its delay (beats),
    kept in order within its tag, before the next start on that tag and before the next pause
    of the stream."""
    keys = []
    for index, event in enumerate(events):
        key = event.position
        if event.kind == "complete" and delays is not None:
            limits = [later.position for later in events[index + 1:]
                      if later.kind == "start" and later.tag == event.tag][:1]
            limits += [pause for pause in pauses if pause > event.position][:1]
            key = event.position + delays[event.window.number]
            if limits:
                key = min([key] + [limit - 0.5 for limit in limits])
        keys.append((key, index))

    order = [index for _, index in sorted(keys)]
    by_tag = {}
    for index in order:
        if events[index].kind == "complete":
            by_tag.setdefault(events[index].tag, []).append(index)
    for tag in by_tag:
        by_tag[tag] = iter(sorted(by_tag[tag]))
    return [next(by_tag[events[index].tag]) if events[index].kind == "complete" else index
            for index in order]


@dataclass
class Run:
    counters: dict
    estimates: list
    results: list


class System:
    def __init__(self, entries=13, claim_tol=1, track_tol=3, cand_max=4, lanes=None):
        self.entries = entries
        self.claim_tol = claim_tol
        self.track_tol = track_tol
        self.cand_max = cand_max
        self.lanes = {} if lanes is None else lanes

    def lane(self, window):
        key = (window.kind == KIND_DOWN, tuple(window.samples))
        if key not in self.lanes:
            self.lanes[key] = analyse_window(window.samples, window.kind)
        return self.lanes[key]

    def run(self, beats, delays=None, pauses=()):
        front = ingest(beats, self.entries)
        table = ClaimTable(self.entries, self.claim_tol, self.track_tol)
        counters = dict(front.counters)
        estimates = []
        results = []
        newest = None

        for index in schedule(front.events, delays, pauses):
            event = front.events[index]
            if event.kind in ("start", "open", "release"):
                newest = event.ts
            if newest is not None:
                table.sweep(newest)
            if event.kind == "start":
                table.start(event.tag, event.ts)
            elif event.kind == "open":
                table.open_window(event.tag)
            elif event.kind == "short":
                table.close_window(event.tag)
            elif event.kind == "release":
                table.release(event.tag)
            elif event.kind == "complete":
                window = event.window
                result = run_window(table, window.tag, window.kind, window.ts, window.coarse,
                                    self.lane(window), self.cand_max)
                results.append((window, result))
                counters["WINDOWS"] = (counters["WINDOWS"] + 1) & 0xFFFFFFFF
                if result.estimate is not None:
                    estimates.append(result.estimate)
                    counters["ESTIMATES"] = (counters["ESTIMATES"] + 1) & 0xFFFFFFFF
        return Run(counters, estimates, results)


def order_variants(beats, entries=13, count=16, span=12, seed=7):
    """Window delays to compare against arrival order: lower tags first, higher tags first, and
    random delays of up to span windows."""
    windows = ingest(beats, entries).windows
    spread = span * WINDOW_BEATS
    variants = [
        [spread * window.tag // 32 for window in windows],
        [spread * (31 - window.tag) // 32 for window in windows],
    ]
    rng = random.Random(seed)
    for _ in range(count):
        variants.append([rng.randrange(spread + 1) for _ in windows])
    return variants


def outcome(run):
    return run.counters, sorted((e.tag, e.ts0, e.beats()) for e in run.estimates)

"""Writes the testbench cases tests/cases/<run>/ from the reference model.

Each run is built from a fixed seed. The generator places the ring
operations, decides from the interface description's bounds which settings
every accepted frame runs with, and lets the model produce the expected
outputs. Frames whose settings the bounds leave open get data_known = 0.
"""

import argparse
import itertools
import math
import os
import random
import sys
from dataclasses import dataclass, field
from typing import Dict, List, Optional, Sequence, Tuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dms_model import (  # noqa: E402
    ACCEPT_DELAY, DEFAULT_SETTINGS, HEADER, MAX_LINE, RING_BITS, DmsModel, Parse, PortCycle,
    Settings, pack_cluster, parse_input, read_hex)

CLK_NS = 0.8889
RING_NS = 10.0
RING_FIRST_NS = 5.0
APPLY_CYCLES = 512
FETCH_CYCLES = ACCEPT_DELAY - 1
RING_SLACK_NS = 12.0
RESET_CYCLES = 100
TAIL_CYCLES = 40

OP_SHIFT_UPDATE = 1
OP_RING_RESET = 2
OP_UPDATE = 3
OP_SHIFT = 4
OP_NIBBLE_UPDATE = 5
OP_LENGTH = {OP_SHIFT_UPDATE: 172, OP_RING_RESET: 4, OP_UPDATE: 1, OP_SHIFT: 171, OP_NIBBLE_UPDATE: 5}
NIBBLE_BITS = 4
RING_MASK = (1 << RING_BITS) - 1
# a ring reset op holds four edges low, so R0 + 2 is six edges after its start
RING_RESET_QUIET = 6
# a ring reset low within this many edges after an update always comes before its acknowledge
RING_RESET_CANCELS = 2
# with no transfer open the acknowledge rises four edges after an update, so a ring reset
# five edges after it is the first that meets the core with the update loaded and the
# synchronized acknowledge still high
RING_RESET_LOADED = 5
# the top's default N_GREEN, which the testbench simulates
N_GREEN = 9
# first shift of the op 1 that opens most runs, six edges after the ring is free again
FIRST_SHIFT_EDGE = 12

# core period of the cases being built, set by build()
period_ns = CLK_NS

# core periods of the speed grades dms and dms_1200
GRADE_PERIODS_NS = (0.8889, 0.8333)
# The testbench makes the workload figures only under the run name workload, so one case must
# serve every grade. It is laid out at the shortest period, where a ring operation spans the most
# core cycles, and its ring operations then take the same ring edges at every grade's period.
SHARED_RUNS = ("workload",)

RUNS = ("workload", "gaps", "frames", "extremes", "ring", "core_reset", "ring_reset",
        "width_change", "errors", "stop", "random", "reset_sweep")
# cases of the power runs, which only the power harness runs, each with its window
POWER_RUNS = ("usecase", "idle")
# cases of the derivative dms_w, which only its configuration runs
WIDE_RUNS = ("wide_long_lines", "wide_gaps", "wide_short_lines", "wide_odd_lines")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# clocks

def edge_ns(cycle: int) -> float:
    return (cycle + 0.5) * period_ns


def cycle_begin_ns(cycle: int) -> float:
    return max(cycle - 0.5, 0.0) * period_ns


def ring_edge_ns(edge: int) -> float:
    return RING_FIRST_NS + RING_NS * edge


def first_ring_edge_after(time_ns: float) -> int:
    edge = max(math.floor((time_ns - RING_FIRST_NS) / RING_NS), -1) + 1
    while ring_edge_ns(edge) <= time_ns:
        edge += 1
    return edge


def cycle_of_ns(time_ns: float) -> int:
    """Core cycle in which a time falls (the cycle ends at its rising edge)."""
    return math.ceil(time_ns / period_ns - 0.5)


def op_cycles(op: int) -> int:
    """Core cycles that a ring op spans, rounded."""
    return round(OP_LENGTH[op] * RING_NS / period_ns)


def first_update_cycle() -> int:
    """Earliest update cycle of an op 1 behind the ring reset that opens every run."""
    return cycle_of_ns(ring_edge_ns(RING_RESET_QUIET + OP_LENGTH[OP_SHIFT_UPDATE] - 1))


# ring and settings

@dataclass
class RingOp:
    op: int
    start: int
    value: int = 0
    start_edge: int = 0
    end_edge: int = 0

    def word(self) -> int:
        return self.value | (self.op << 172) | (self.start << 176)

    @classmethod
    def from_word(cls, word: int) -> "RingOp":
        return cls((word >> 172) & 0xF, (word >> 176) & 0xFFFFFFFF, word & ((1 << RING_BITS) - 1))


@dataclass
class Update:
    edge: int
    value: int
    cancelled: bool = False

    @property
    def time(self) -> float:
        return ring_edge_ns(self.edge)

    @property
    def earliest(self) -> float:
        return self.time - RING_SLACK_NS

    @property
    def latest(self) -> float:
        return self.time + RING_SLACK_NS + APPLY_CYCLES * period_ns


class RingSchedule:
    """Ring operations and the settings that each accepted frame receives.

    An operation starts at the first ring edge after its start cycle has
    begun, or where the previous one ends, and that edge samples its first
    step, so an op 1 shifts at 171 edges and updates at the next one. Every
    update is taken to land anywhere from RING_SLACK_NS before its edge up to
    512 core cycles plus RING_SLACK_NS after it, but an update from more than
    RING_SLACK_NS before a core reset is in the holding registers when the
    core fetches after that reset.
    """

    def __init__(self, ops: Sequence[RingOp]):
        self.ops = list(ops)
        self.updates: List[Update] = []
        self.ring_resets: List[float] = []
        self._layout()

    @classmethod
    def from_file(cls, path: str) -> "RingSchedule":
        return cls([RingOp.from_word(word) for word in read_hex(path)])

    def _layout(self):
        ring = 0
        previous_end = None
        quiet_from = None
        reset_edges = []
        for op in self.ops:
            edge = first_ring_edge_after(cycle_begin_ns(op.start))
            if previous_end is not None:
                edge = max(edge, previous_end)
            op.start_edge = edge
            op.end_edge = edge + OP_LENGTH[op.op]
            previous_end = op.end_edge
            if op.op == OP_RING_RESET:
                reset_edges.append(edge)
                self.ring_resets.append(ring_edge_ns(edge) - RING_NS / 2)
                quiet_from = edge + RING_RESET_QUIET
                ring = 0
                continue
            if quiet_from is not None and edge < quiet_from:
                raise ValueError(f"ring op at cycle {op.start} comes too close after a ring reset")
            if op.op in (OP_SHIFT_UPDATE, OP_SHIFT):
                ring = op.value
            elif op.op == OP_NIBBLE_UPDATE:
                nibble = op.value & ((1 << NIBBLE_BITS) - 1)
                ring = (ring >> NIBBLE_BITS) | (nibble << (RING_BITS - NIBBLE_BITS))
            if op.op in (OP_SHIFT_UPDATE, OP_UPDATE, OP_NIBBLE_UPDATE):
                self.updates.append(Update(op.end_edge - 1, ring))
        for update in self.updates:
            if any(0 < edge - update.edge <= RING_RESET_CANCELS for edge in reset_edges):
                update.cancelled = True

    def update_cycles(self) -> List[int]:
        return [cycle_of_ns(update.time) for update in self.updates]

    def frame_settings(self, parse: Parse) -> Dict[int, Optional[Settings]]:
        """Settings of every accepted frame, None where the bounds leave a choice."""
        frames = parse.frames
        resets = [(cycle_begin_ns(epoch.reset_cycle), epoch.release) for epoch in parse.epochs[1:]]
        releases = [epoch.release for epoch in parse.epochs if epoch.release is not None]
        observers = [edge_ns(frame.start) for frame in frames]
        observers += self.ring_resets + [time for time, _ in resets]
        for release in releases:
            observers += [edge_ns(release), edge_ns(release + FETCH_CYCLES)]
        for update in self.updates:
            observers += [update.earliest, update.latest]

        def inside(low, high, exclude=()):
            return any(low <= t <= high for t in observers if t not in exclude)

        open_updates = [k for k, u in enumerate(self.updates)
                        if not u.cancelled and inside(u.earliest, u.latest, (u.earliest, u.latest))]
        open_fetches = [k for k, release in enumerate(releases)
                        if inside(edge_ns(release), edge_ns(release + FETCH_CYCLES),
                                  (edge_ns(release), edge_ns(release + FETCH_CYCLES)))]

        # open choices whose windows overlap form a group, and each group is
        # enumerated on its own from every state that the groups before it leave
        windows = [(self.updates[k].earliest, self.updates[k].latest, ("update", k)) for k in open_updates]
        windows += [(edge_ns(releases[k]), edge_ns(releases[k] + FETCH_CYCLES), ("fetch", k))
                    for k in open_fetches]
        groups = []
        for low, high, item in sorted(windows):
            if groups and low <= groups[-1][0]:
                groups[-1][0] = max(groups[-1][0], high)
                groups[-1][1].append(item)
            else:
                groups.append([high, [item]])
        groups.append([math.inf, []])
        if max(len(items) for _, items in groups) > 14:
            raise ValueError("too many ring events near each other")

        candidates: Dict[int, set] = {frame.start: set() for frame in frames}
        states = {(None, DEFAULT_SETTINGS, True, -1)}
        begin = -math.inf
        for end, items in groups:
            following = set()
            for choice in itertools.product((False, True), repeat=len(items)):
                late = {item for item, flag in zip(items, choice) if flag}
                events = [event for event in self._events(frames, resets, releases, late)
                          if begin < event[0] <= end]
                for state in states:
                    after, seen = self._simulate(events, state)
                    following.add(after)
                    for start, settings in seen.items():
                        candidates[start].add(settings)
            states = following
            begin = end
        return {start: (next(iter(values)) if len(values) == 1 else None)
                for start, values in candidates.items()}

    def _events(self, frames, resets, releases, late):
        # order among equal times: ring reset, arrival, core reset, release, fetch, frame
        events = []
        for time in self.ring_resets:
            events.append((time, 0, "ring_reset", None))
        for k, update in enumerate(self.updates):
            if update.cancelled:
                continue
            arrival = update.latest if ("update", k) in late else update.earliest
            events.append((arrival, 1, "arrival", k))
        for time, _ in resets:
            events.append((time, 2, "core_reset", None))
        for k, release in enumerate(releases):
            events.append((edge_ns(release), 3, "release", None))
            fetch = release + (FETCH_CYCLES if ("fetch", k) in late else 0)
            events.append((edge_ns(fetch), 4, "fetch", None))
        for frame in frames:
            events.append((edge_ns(frame.start), 5, "frame", frame.start))
        events.sort(key=lambda event: (event[0], event[1]))
        return events

    def _lost(self, update: Update, time: float) -> bool:
        return any(update.earliest < reset < time for reset in self.ring_resets)

    def _simulate(self, events, state):
        holding, staging, in_reset, newest = state
        seen = {}
        for time, _, kind, payload in events:
            if kind == "ring_reset":
                holding = None
            elif kind == "arrival":
                update = self.updates[payload]
                if self._lost(update, time) or payload < newest:
                    continue
                newest = payload
                holding = Settings.unpack(update.value)
                if not in_reset:
                    staging = holding
            elif kind == "core_reset":
                # an update from before the reset reaches the holding registers
                # before the core's first fetch, whatever the transfer was doing
                arrived = [k for k, update in enumerate(self.updates)
                           if not update.cancelled and update.time + RING_SLACK_NS < time
                           and not self._lost(update, time)]
                if arrived and arrived[-1] > newest:
                    newest = arrived[-1]
                    holding = Settings.unpack(self.updates[newest].value)
                in_reset = True
                staging = DEFAULT_SETTINGS
            elif kind == "release":
                in_reset = False
            elif kind == "fetch":
                if holding is not None:
                    staging = holding
            else:
                seen[payload] = staging
        return (holding, staging, in_reset, newest), seen


# scenes

class Scene:
    """Raw clusters for one frame: smooth shading, stripes and a moving patch."""

    def __init__(self, rng: random.Random, kind: str = "natural", black: int = 64, ratio: float = 8.0):
        self.rng = rng
        self.kind = kind
        self.black = black
        self.ratio = ratio
        self.phase = rng.uniform(0, 6.28)
        self.period = rng.choice((6, 10, 14))
        self.patch = (rng.randrange(0, 8), rng.randrange(0, 64))
        self.gains = [rng.uniform(0.7, 1.6) for _ in range(4)]

    def row(self, y: int, width: int) -> List[int]:
        return [self.cluster(y, x) for x in range(width)]

    def cluster(self, y: int, x: int) -> int:
        rng = self.rng
        if self.kind == "random":
            return pack_cluster(*(rng.randrange(1024) for _ in range(4)))
        if self.kind == "extreme":
            black = self.black
            choices = (0, 1023, black - 1, black, black + 1, black + 2, 1022, 1)
            values = []
            for _ in range(4):
                if rng.random() < 0.75:
                    values.append(min(max(rng.choice(choices), 0), 1023))
                else:
                    values.append(rng.randrange(1024))
            return pack_cluster(*values)
        gain = self.gains[(y & 1) * 2 + (x & 1)]
        shade = 0.5 + 0.5 * math.sin(x * 0.05 + y * 0.21 + self.phase)
        stripe = 260 if (x + 2 * y) % self.period < self.period // 2 else 0
        scene = (30 + 380 * shade + stripe) * gain
        moving = (self.patch[0] <= y < self.patch[0] + 5 and self.patch[1] <= x % 96 < self.patch[1] + 20)
        short_scene = scene * 0.4 if moving else scene
        noise = lambda spread: rng.randint(-spread, spread)
        long = [self.black + scene + noise(6) for _ in range(2)]
        short = [self.black + short_scene / self.ratio + noise(3) for _ in range(2)]
        return pack_cluster(*(min(max(int(v), 0), 1023) for v in long + short))


class DirectedScene:
    """Clusters of chosen binned sums, flat except for the long sums named by (row, column)."""

    def __init__(self, black: int, longs: Dict[Tuple[int, int], int], long: int = 1000, short: int = 110):
        self.black = black
        self.longs = longs
        self.long = long
        self.short = short

    def row(self, y: int, width: int) -> List[int]:
        return [self.cluster(self.longs.get((y, x), self.long)) for x in range(width)]

    def cluster(self, long: int) -> int:
        short = self.short
        values = (long // 2, long - long // 2, short // 2, short - short // 2)
        values = [self.black + value for value in values]
        if max(values) > 1023:
            raise ValueError(f"binned sum {long} does not fit above black level {self.black}")
        return pack_cluster(*values)


# run builder

UNSET = object()


@dataclass
class Run:
    name: str
    cycles: List[PortCycle] = field(default_factory=list)
    ops: List[RingOp] = field(default_factory=list)
    expect: Dict[int, Optional[Settings]] = field(default_factory=dict)
    rng: random.Random = None
    directed: List[int] = field(default_factory=list)
    window: Optional[Tuple[int, int]] = None

    @property
    def now(self) -> int:
        return len(self.cycles)

    def reset(self, count: int):
        self.cycles += [PortCycle(0)] * count

    def idle(self, count: int):
        self.cycles += [PortCycle(1)] * count

    def idle_until(self, cycle: int):
        if cycle < self.now:
            raise ValueError(f"{self.name}: cycle {cycle} already passed ({self.now})")
        self.idle(cycle - self.now)

    def clusters(self, pixels: Sequence[int], sof: bool = False, eol: bool = True,
                 sof_at: Optional[int] = None, rst_n: int = 1) -> int:
        """Drives one line and returns the cycle of its first cluster."""
        start = self.now
        last = len(pixels) - 1
        for x, px in enumerate(pixels):
            self.cycles.append(PortCycle(rst_n, 1, int((sof and x == 0) or sof_at == x),
                                         int(eol and x == last), px))
        return start

    def frame(self, scene: Scene, width: int, rows: int = 8, gaps: Sequence[int] = (0,),
              expect=UNSET, first_row: int = 0) -> int:
        """Drives a frame of equal lines with the given idle gaps after each line."""
        start = None
        for y in range(rows):
            at = self.clusters(scene.row(first_row + y, width), sof=(y == 0 and first_row == 0))
            if start is None:
                start = at
            if y < rows - 1:
                self.idle(gaps[y % len(gaps)])
        if expect is not UNSET and first_row == 0:
            self.expect[start] = expect
        return start

    def ring(self, op: int, start: int, settings: Optional[Settings] = None, value: int = 0):
        if settings is not None:
            value = settings.pack()
        self.ops.append(RingOp(op, start, value))

    def ring_at_edge(self, op: int, start_edge: int, settings: Optional[Settings] = None, value: int = 0):
        """Places a ring op whose first step is at a given ring edge."""
        start = cycle_of_ns(ring_edge_ns(start_edge - 1)) + 1
        while first_ring_edge_after(cycle_begin_ns(start)) > start_edge:
            start -= 1
        while first_ring_edge_after(cycle_begin_ns(start)) < start_edge:
            start += 1
        self.ring(op, start, settings, value)
        if RingSchedule(self.ops).ops[-1].start_edge != start_edge:
            raise ValueError(f"{self.name}: op at ring edge {start_edge} would chain onto the previous op")

    def update_from_edge(self, start_edge: int, settings: Settings) -> int:
        """Places an op 1 whose first shift is at a given ring edge, returns its update cycle."""
        self.ring_at_edge(OP_SHIFT_UPDATE, start_edge, settings)
        return cycle_of_ns(ring_edge_ns(start_edge + OP_LENGTH[OP_SHIFT_UPDATE] - 1))

    def update_near(self, cycle: int, settings: Settings) -> int:
        """Places an op 1 whose update edge is the last ring edge up to a cycle's edge."""
        edge = math.floor((edge_ns(cycle) - RING_FIRST_NS) / RING_NS)
        return self.update_from_edge(edge - OP_LENGTH[OP_SHIFT_UPDATE] + 1, settings)

    def directed_frames(self, frames, settings: Sequence[Settings], gaps: Sequence[Sequence[int]] = ((0,),)):
        """Drives frames of DirectedScene clusters, each given as (width, long sums)."""
        for k, ((width, longs), chosen) in enumerate(zip(frames, settings)):
            scene = DirectedScene(chosen.black_level, longs)
            self.directed.append(self.frame(scene, width, gaps=gaps[k % len(gaps)], expect=chosen))

    def finish(self):
        self.idle(TAIL_CYCLES)


def new_run(name: str, seed: int) -> Run:
    run = Run(name, rng=random.Random(seed))
    run.reset(RESET_CYCLES)
    run.ring(OP_RING_RESET, 0)
    return run


def ring_end_cycle(run: Run) -> int:
    """First cycle from which a new ring op no longer chains onto the last one."""
    schedule = RingSchedule(run.ops)
    return cycle_of_ns(ring_edge_ns(schedule.ops[-1].end_edge + 3))


# settings used by the runs

# the images reach this level, so the throughput run also drives the saturation rule for power
WORKLOAD_SETTINGS = Settings(black_level=48, exposure_ratio=72, saturation_level=1800, motion_shift=3,
                             motion_table=tuple(max(255 - 12 * k - k * k, 0) for k in range(17)),
                             bayer_phase=1)


def random_settings(rng: random.Random) -> Settings:
    return Settings(black_level=rng.randrange(0, 200), exposure_ratio=rng.randrange(1, 256),
                    saturation_level=rng.randrange(0, 2048), motion_shift=rng.randrange(16),
                    motion_table=tuple(rng.randrange(256) for _ in range(17)),
                    bayer_phase=rng.randrange(4))


# runs

def run_workload() -> Run:
    run = new_run("workload", 1)
    update = run.update_from_edge(FIRST_SHIFT_EDGE, WORKLOAD_SETTINGS)
    run.idle_until(update + APPLY_CYCLES + 60)
    scene = Scene(run.rng, black=WORKLOAD_SETTINGS.black_level, ratio=9.0)
    run.frame(scene, MAX_LINE, rows=20, expect=WORKLOAD_SETTINGS)

    # a narrower frame at once, so rows 16 to 19 leave cut at its width
    scene = Scene(run.rng, black=WORKLOAD_SETTINGS.black_level, ratio=9.0)
    run.frame(scene, MAX_LINE // 2, rows=4)
    run.finish()
    return run


# Long sums of the row flag frames over a flat 1,000, at the reset values (black level 64,
# saturation level 1,900). Each sum lies in one row of one column, so it raises the flag of
# the center rows c that read it as row c-2, c or c+2 and leaves Lc below the level.
ROW_FLAG_FRAMES = (
    # one row alone, the level and one below it, line start and end, rows below read by the next frame
    (16, {(2, 0): 1918, (5, 2): 1918, (3, 15): 1918, (4, 13): 1918, (3, 6): 1900, (3, 8): 1899,
          (6, 9): 1918, (7, 9): 1918}),
    # rows above read by the previous frame, the level and one below it in the top row
    (16, {(0, 11): 1918, (1, 11): 1918, (0, 3): 1900, (0, 5): 1899, (2, 1): 1918}),
    # the narrowest line, whose mirrored neighbours of sites 0 and 3 are sites 2 and 1
    (4, {(2, 2): 1918, (5, 1): 1918}),
)
ROW_FLAG_GAPS = ((0, 1, 2, 3), (3, 0), (1, 2))


def run_gaps() -> Run:
    run = new_run("gaps", 2)
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
    plan = ((8, (0, 1, 2, 3), 0), (8, (1,), 1), (10, (2, 3), 2), (12, (3, 0), 3),
            (8, (0,), 0), (8, (1, 0, 0, 2), 1), (16, (0, 3), 0),
            (160, (1,), 1), (161, (0, 0, 2, 2), 1))
    for width, gaps, after in plan:
        scene = Scene(run.rng)
        run.frame(scene, width, gaps=gaps, expect=DEFAULT_SETTINGS)
        run.idle(after)
    run.directed_frames(ROW_FLAG_FRAMES, [DEFAULT_SETTINGS] * len(ROW_FLAG_FRAMES), ROW_FLAG_GAPS)
    run.frame(Scene(run.rng), 8, rows=4, gaps=(1,))
    run.finish()
    return run


FRAME_SETTINGS = (
    Settings(black_level=64, exposure_ratio=32, saturation_level=1700, motion_shift=1,
             motion_table=tuple(max(240 - 15 * k, 0) for k in range(17)), bayer_phase=0),
    Settings(black_level=40, exposure_ratio=64, saturation_level=2000, motion_shift=3,
             motion_table=tuple(max(255 - 20 * k, 0) for k in range(17)), bayer_phase=3),
    Settings(black_level=100, exposure_ratio=128, saturation_level=1500, motion_shift=0,
             motion_table=tuple(200 if k < 8 else 20 for k in range(17)), bayer_phase=2),
)


def frame_updates(run: Run, updates: Sequence[Settings]) -> Tuple[int, List[int]]:
    """Places one op 1 per setting from cycle 1100 of the frames, returns the first frame and the update cycles."""
    # an op 1 at 833.3 ps spans more than a 2,048-cycle frame, so there the updates drift later in
    # their frames, and the frames wait until the first op 1 fits behind the opening ring reset
    spacing = op_cycles(OP_SHIFT_UPDATE) + 55
    start = max(1000, first_update_cycle() - 1100)
    return start, [run.update_near(start + 1100 + k * spacing, settings) for k, settings in enumerate(updates)]


# Two frames back to back whose levels differ, with long sums between the two levels in the
# last rows of the first frame and the first rows of the second, and one above both. The second
# frame's update lands inside the first, which therefore spans 2,048 cycles like those before it.
BANK_SETTINGS = (
    Settings(black_level=64, saturation_level=1600),
    Settings(black_level=32, saturation_level=1800),
)
BANK_FRAMES = (
    (256, {(6, 4): 1650, (7, 6): 1650}),
    (16, {(0, 8): 1650, (1, 10): 1650, (0, 12): 1850}),
)


def run_frames() -> Run:
    run = new_run("frames", 3)
    width = 256
    frame_cycles = 8 * width
    start, updates = frame_updates(run, FRAME_SETTINGS + BANK_SETTINGS)
    run.idle_until(start)
    expected = (DEFAULT_SETTINGS,) + FRAME_SETTINGS
    for k, settings in enumerate(expected):
        scene = Scene(run.rng, black=settings.black_level, ratio=settings.exposure_ratio / 8)
        run.frame(scene, width, expect=settings)
    run.directed_frames(BANK_FRAMES, BANK_SETTINGS)
    run.frame(Scene(run.rng, black=FRAME_SETTINGS[-1].black_level), width, rows=4)
    run.finish()
    for k, update in enumerate(updates):
        frame = start + k * frame_cycles
        if not frame + 20 < update < frame + frame_cycles - APPLY_CYCLES - 20:
            raise ValueError(f"frames: update {k} at {update} outside frame {frame}")
    return run


EXTREME_SETTINGS = (
    Settings(black_level=0, exposure_ratio=255, saturation_level=2047, motion_shift=0,
             motion_table=(0,) * 16 + (255,), bayer_phase=1),
    Settings(black_level=1023, exposure_ratio=0, saturation_level=0, motion_shift=15,
             motion_table=(255,) * 17, bayer_phase=2),
    Settings(black_level=64, exposure_ratio=1, saturation_level=1, motion_shift=4,
             motion_table=tuple(255 if k % 2 == 0 else 0 for k in range(17)), bayer_phase=3),
    Settings(black_level=0, exposure_ratio=255, saturation_level=0, motion_shift=1,
             motion_table=tuple(min(16 * k, 255) for k in range(17)), bayer_phase=0),
)


# The largest long sum is 2,046, so at level 2,047 no row raises the flag, and at level 0
# every row does.
LEVEL_SETTINGS = (
    Settings(black_level=0, saturation_level=2047),
    Settings(black_level=0, saturation_level=0),
)
LEVEL_FRAMES = (
    (256, {(2, 4): 2046, (5, 6): 2046, **{(y, 8): 2046 for y in range(8)}}),
    (16, {(y, 4): 0 for y in range(8)}),
)


def run_extremes() -> Run:
    run = new_run("extremes", 4)
    width = 256
    frame_cycles = 8 * width
    start, updates = frame_updates(run, EXTREME_SETTINGS + LEVEL_SETTINGS)
    run.idle_until(start)
    expected = (DEFAULT_SETTINGS,) + EXTREME_SETTINGS
    for k, settings in enumerate(expected):
        scene = Scene(run.rng, kind="extreme", black=settings.black_level)
        run.frame(scene, width, expect=settings)
    run.directed_frames(LEVEL_FRAMES, LEVEL_SETTINGS)
    run.frame(Scene(run.rng, kind="random"), width, rows=4)
    run.finish()
    for k, update in enumerate(updates):
        frame = start + k * frame_cycles
        if not frame + 20 < update < frame + frame_cycles - APPLY_CYCLES - 20:
            raise ValueError(f"extremes: update {k} at {update} outside frame {frame}")
    return run


RING_SETTINGS = [Settings(black_level=20 + 10 * k, exposure_ratio=40 + 12 * k, saturation_level=1500 + 60 * k,
                          motion_shift=k % 5, motion_table=tuple(max(250 - (9 + k) * j, 0) for j in range(17)),
                          bayer_phase=k % 4)
                 for k in range(8)]


def run_ring() -> Run:
    run = new_run("ring", 5)
    a, b, c, d, e, g = RING_SETTINGS[1:7]
    width = 16

    def small_frame(expect=UNSET, rows=8):
        return run.frame(Scene(run.rng), width, rows=rows, gaps=(1,), expect=expect)

    # an update after a start of frame never applies to it
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
    update_a = run.update_from_edge(FIRST_SHIFT_EDGE, a)
    small_frame(DEFAULT_SETTINGS)

    # well before
    run.idle_until(update_a + APPLY_CYCLES + 60)
    small_frame(a)

    # just after the edge that samples the first cluster
    frame_2 = ring_end_cycle(run) + op_cycles(OP_SHIFT_UPDATE) + 25
    update_b = run.update_near(frame_2 + 40, b)
    run.idle_until(frame_2)
    small_frame(a)
    run.idle_until(update_b + APPLY_CYCLES + 60)
    small_frame(b)

    # at the edge: either
    frame_4 = ring_end_cycle(run) + op_cycles(OP_SHIFT_UPDATE) + 25
    update_c = run.update_near(frame_4, c)
    run.idle_until(frame_4)
    small_frame(None)
    run.idle_until(update_c + APPLY_CYCLES + 60)
    small_frame(c)

    # a second update while the first one's transfer is open
    update_d = run.update_near(ring_end_cycle(run) + op_cycles(OP_SHIFT_UPDATE), d)
    run.ring(OP_UPDATE, update_d)
    run.idle_until(update_d + APPLY_CYCLES + 60)
    small_frame(d)

    # two updates during a core reset, the first accepted frame takes the second
    run.idle(20)
    reset_start = run.now
    update_e = run.update_near(ring_end_cycle(run) + op_cycles(OP_SHIFT_UPDATE), e)
    update_g = run.update_near(ring_end_cycle(run) + op_cycles(OP_SHIFT_UPDATE), g)
    if update_e < reset_start + 20:
        raise ValueError("ring: first update before the core reset")
    release = update_g + APPLY_CYCLES - ACCEPT_DELAY + 40
    run.reset(release - run.now)
    run.idle(ACCEPT_DELAY)
    small_frame(g)
    small_frame(g)
    small_frame(rows=4)
    run.finish()
    return run


def run_core_reset() -> Run:
    run = new_run("core_reset", 6)
    a = RING_SETTINGS[7]
    width = 16
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
    update = run.update_from_edge(FIRST_SHIFT_EDGE, a)
    run.frame(Scene(run.rng), width, gaps=(2,), expect=DEFAULT_SETTINGS)
    run.idle_until(update + APPLY_CYCLES + 60)
    run.frame(Scene(run.rng, black=a.black_level), width, expect=a)

    # reset in the middle of a line, with rows still leaving
    scene = Scene(run.rng, black=a.black_level)
    run.frame(scene, width, rows=5, expect=a)
    line = scene.row(5, width)
    run.clusters(line[:7], eol=False)
    run.reset(1)
    run.clusters(line[7:], rst_n=0)
    run.reset(20)

    # traffic during the accept window is ignored, an SOF at E0 + 128 is taken
    release = run.now
    scene = Scene(run.rng)
    run.idle(30)
    run.clusters(scene.row(0, width), sof=True)
    run.idle(10)
    run.clusters(scene.row(1, width))
    run.idle_until(release + ACCEPT_DELAY - 20)
    run.clusters(scene.row(2, width), sof=True, eol=False)
    run.idle_until(release + ACCEPT_DELAY)
    run.frame(Scene(run.rng, black=a.black_level), width, expect=a)
    scene = Scene(run.rng, black=a.black_level)
    run.frame(scene, width, rows=6, expect=a)

    # a one-cycle reset, then an SOF one cycle early: its frame is dropped
    run.reset(1)
    release = run.now
    run.idle_until(release + ACCEPT_DELAY - 1)
    run.frame(Scene(run.rng), width, gaps=(0,))
    run.frame(Scene(run.rng, black=a.black_level), width, expect=a)
    run.frame(Scene(run.rng), width, rows=4)
    run.finish()
    return run


def run_ring_reset() -> Run:
    run = new_run("ring_reset", 7)
    a, b, c, d, e, f, g, h = (RING_SETTINGS[k] for k in (2, 5, 0, 3, 6, 1, 4, 7))
    width = 16
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
    update_a = run.update_from_edge(FIRST_SHIFT_EDGE, a)
    run.frame(Scene(run.rng), width, expect=DEFAULT_SETTINGS)
    run.idle_until(update_a + APPLY_CYCLES + 60)

    # ring reset in mid-traffic: the staging registers keep a
    scene = Scene(run.rng, black=a.black_level)
    run.frame(scene, width, rows=4, expect=a)
    run.ring(OP_RING_RESET, run.now + 30)
    run.frame(scene, width, rows=6, first_row=4)
    run.frame(Scene(run.rng, black=a.black_level), width, gaps=(3,), expect=a)

    # a new update whose first shift is at R0 + 2, the first edge that takes it
    ring_reset = RingSchedule(run.ops).ops[-1]
    update_b = run.update_from_edge(ring_reset.start_edge + RING_RESET_QUIET, b)
    run.idle_until(update_b + APPLY_CYCLES + 60)
    run.frame(Scene(run.rng, black=b.black_level), width, expect=b)

    # ring resets one and two edges behind an update never load, although the
    # core may already have raised its request; at three edges the interface
    # lets an acknowledge that came early keep the update, so that frame is open
    for delay, lost in zip((1, 2, 3), (c, d, e)):
        update = run.update_near(ring_end_cycle(run) + op_cycles(OP_SHIFT_UPDATE) + 40, lost)
        run.ring_at_edge(OP_RING_RESET, RingSchedule(run.ops).updates[-1].edge + delay)
        run.idle_until(update + APPLY_CYCLES + 60)
        run.frame(Scene(run.rng, black=b.black_level), width,
                  expect=b if delay <= RING_RESET_CANCELS else None)

    # ring resets five, six and seven edges behind an update come after the
    # core has loaded it, while its synchronized acknowledge is still high;
    # the bounds leave each update open, so the frames after them are not compared
    for delay, late in zip(range(RING_RESET_LOADED, RING_RESET_LOADED + 3), (f, g, h)):
        update = run.update_near(ring_end_cycle(run) + op_cycles(OP_SHIFT_UPDATE) + 40, late)
        run.ring_at_edge(OP_RING_RESET, RingSchedule(run.ops).updates[-1].edge + delay)
        run.idle_until(update + APPLY_CYCLES + 60)
        run.frame(Scene(run.rng, black=late.black_level), width, expect=None)

    # a core reset now finds the holding registers empty
    run.reset(16)
    run.idle(ACCEPT_DELAY)
    run.frame(Scene(run.rng), width, expect=DEFAULT_SETTINGS)
    run.frame(Scene(run.rng), width, rows=4)
    run.finish()
    return run


def run_width_change() -> Run:
    run = new_run("width_change", 8)
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
    for width, gaps in ((16, (0,)), (24, (1,)), (8, (0,)), (16, (2,)), (24, (0,))):
        run.frame(Scene(run.rng), width, gaps=gaps, expect=DEFAULT_SETTINGS)
    run.frame(Scene(run.rng), 8, rows=4)
    run.finish()
    return run


def run_errors() -> Run:
    run = new_run("errors", 9)
    width = 16
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
    scene = Scene(run.rng)

    # no frame open yet, and a short line cannot open one
    run.clusters(scene.row(0, width))
    run.idle(2)
    run.clusters(scene.row(0, 3), sof=True)
    run.idle(1)
    run.clusters(scene.row(1, width))
    run.idle(3)

    # frame with an SOF inside a line, a missing EOL, an EOL while idle and short lines
    scene = Scene(run.rng)
    start = run.clusters(scene.row(0, width), sof=True)
    run.expect[start] = DEFAULT_SETTINGS
    run.clusters(scene.row(1, width), sof_at=5)
    run.clusters(scene.row(2, width), eol=False)
    run.idle(1)
    run.cycles.append(PortCycle(1, 0, 0, 1, 0))
    run.clusters(scene.row(3, width))
    run.clusters(scene.row(90, 1))
    run.idle(1)
    run.clusters(scene.row(91, 2))
    run.clusters(scene.row(4, width))
    run.idle(2)
    run.clusters(scene.row(92, 3), sof=True)
    run.idle(1)
    for y in range(5, 8):
        run.clusters(scene.row(y, width))

    # a frame of five rows ignores the next SOF until it has eight
    scene = Scene(run.rng)
    run.frame(scene, width, rows=5, gaps=(1,), expect=DEFAULT_SETTINGS)
    run.frame(scene, width, rows=3, gaps=(1,))
    run.frame(Scene(run.rng), width, rows=8, gaps=(0,), expect=DEFAULT_SETTINGS)

    # width changes inside a frame: a gap, short lines, a merged line
    scene = Scene(run.rng)
    start = run.clusters(scene.row(0, width), sof=True)
    run.expect[start] = DEFAULT_SETTINGS
    for y in range(1, 4):
        run.clusters(scene.row(y, width))
    line = scene.row(4, width)
    run.clusters(line[:9], eol=False)
    run.idle(1)
    run.clusters(line[9:])
    for y in range(5, 7):
        run.clusters(scene.row(y, width))
    run.clusters(scene.row(7, 6))
    run.clusters(scene.row(8, width), eol=False)
    run.clusters(scene.row(9, width), sof=True)
    for y in range(10, 14):
        run.clusters(scene.row(y, width))
    run.idle(2)

    # a line of 4,100 clusters closes at 4,096 and leaves a line of 4
    scene = Scene(run.rng)
    run.frame(scene, width, rows=6, expect=DEFAULT_SETTINGS)
    run.clusters(scene.row(6, MAX_LINE + 4))
    run.frame(scene, width, rows=4, first_row=7)
    run.idle(3)

    # odd and short widths processed as ordinary rows
    for narrow in (9, 5, 7):
        run.frame(Scene(run.rng), narrow, gaps=(0, 2), expect=DEFAULT_SETTINGS)

    # recovery
    run.frame(Scene(run.rng), width, expect=DEFAULT_SETTINGS)
    run.frame(Scene(run.rng), width, rows=4)
    run.finish()
    return run


def run_stop() -> Run:
    run = new_run("stop", 10)
    width = 16
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
    scene = Scene(run.rng)
    run.frame(scene, width, expect=DEFAULT_SETTINGS)
    run.idle(300)
    run.frame(scene, width, rows=4, first_row=8)
    run.idle(300)
    run.frame(Scene(run.rng), width, gaps=(1,), expect=DEFAULT_SETTINGS)
    run.idle(300)
    run.frame(Scene(run.rng), width, rows=4)
    run.finish()
    return run


def run_random() -> Run:
    run = new_run("random", 11)
    rng = run.rng
    # one update from cycle 2000 on, or later where an op 1 does not fit behind the ring reset by then
    run.update_near(max(2000, first_update_cycle()) + rng.randrange(400), random_settings(rng))
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY + rng.randrange(20))
    reset_done = False
    while run.now < 6000:
        if not reset_done and run.now > 4000:
            run.reset(rng.randrange(1, 30))
            run.idle(ACCEPT_DELAY + rng.randrange(-3, 3))
            reset_done = True
        width = rng.randrange(4, 25) * 2
        if rng.random() < 0.15:
            width += 1
        rows = rng.randrange(8, 13)
        scene = Scene(rng, kind=rng.choice(("natural", "natural", "random", "extreme")),
                      black=rng.randrange(0, 120), ratio=rng.uniform(1, 16))
        for y in range(rows):
            error = rng.random()
            if error < 0.04:
                run.clusters(scene.row(y, rng.randrange(1, 4)))
            elif error < 0.07:
                run.clusters(scene.row(y, width), eol=False)
            elif error < 0.10:
                line = scene.row(y, width)
                cut = rng.randrange(1, width)
                run.clusters(line[:cut], sof=(y == 0), eol=False)
                run.idle(1)
                run.clusters(line[cut:])
                run.idle(rng.choice((0, 1, 2, 3)))
                continue
            run.clusters(scene.row(y, width), sof=(y == 0), sof_at=(rng.randrange(width) if error < 0.12 else None))
            run.idle(rng.choice((0, 0, 1, 2, 3)) if rng.random() < 0.9 else rng.randrange(4, 60))
        run.idle(rng.choice((0, 1, 2, 3, 17)))
    run.frame(Scene(rng), 16, rows=4)
    run.finish()
    return run


SWEEP_SETTINGS = [Settings(black_level=32 + 9 * k, exposure_ratio=48 + 7 * k, saturation_level=1600 + 23 * k,
                           motion_shift=k % 6, motion_table=tuple(max(250 - (6 + k % 7) * j, 0) for j in range(17)),
                           bayer_phase=k % 4)
                  for k in range(20)]
SWEEP_RESET_LENGTHS = (1, 2, 3, 5, 9, 17, 40)
SWEEP_LAST_OFFSET = 170


def run_reset_sweep() -> Run:
    run = new_run("reset_sweep", 12)
    width = 8
    count = len(SWEEP_SETTINGS)
    op_start = RESET_CYCLES
    top = RING_BITS - NIBBLE_BITS

    # the first reset starts more than the slack after the update, whatever the update's phase
    # within its cycle, so that the frame after it is decided
    first_offset = math.floor(RING_SLACK_NS / period_ns) + 2
    for k, target in enumerate(SWEEP_SETTINGS):
        # an op 5 behind an op 1 turns the ring from first into target
        first = ((target.pack() << NIBBLE_BITS) | ((5 * k + 3) & 15)) & RING_MASK
        run.ring(OP_SHIFT_UPDATE, op_start, value=first)
        run.ring(OP_NIBBLE_UPDATE, op_start, value=target.pack() >> top)
        second = RingSchedule(run.ops).updates[-1]
        if second.value != target.pack():
            raise ValueError(f"reset_sweep: ring holds {second.value:x} after the op 5")

        # core reset at an offset from the second update that moves past both transfers
        offset = first_offset + round(k * (SWEEP_LAST_OFFSET - first_offset) / (count - 1))
        run.idle_until(cycle_of_ns(second.time) + offset)
        run.reset(SWEEP_RESET_LENGTHS[k % len(SWEEP_RESET_LENGTHS)])
        run.idle(ACCEPT_DELAY)
        run.frame(Scene(run.rng, black=target.black_level), width, expect=target)

        # the next op 1 follows the op 5 at once
        op_start = cycle_of_ns(second.time)
    run.frame(Scene(run.rng), width, rows=4)
    run.finish()
    return run


# power runs

# The use case is 3,840 x 2,160 video at 120 frames per second on the CTA-861 raster of 2,250
# lines, in which 90 blanking lines follow the 2,160 active ones. The line period is therefore a
# frame's cycles over 2,250, and a frame of 24 active lines keeps one blanking line and the
# blanking share of the real frame, which is 11.5% at 1.125 GHz and 17.1% at 1.2 GHz.
USECASE_WIDTH = 3840
USECASE_RATE_HZ = 120
USECASE_RASTER_LINES = 2250
USECASE_ACTIVE_LINES = 2160
USECASE_ROWS = 24
USECASE_FRAMES = 3

# the idle window opens well behind the last macro write, which the pipeline (31 cycles) and the
# line ports' write queues keep within a few dozen cycles of the last cluster
IDLE_ROWS = 8
IDLE_WIDTH = 256
IDLE_MARGIN = 256
IDLE_WINDOW = 4096


def clock_hz() -> float:
    """The grade's core clock, rounded to the MHz."""
    return round(1e9 / period_ns, -6)


def settings_loaded(run: Run) -> int:
    """Loads the workload settings and returns the first cycle at which a frame takes them."""
    update = run.update_from_edge(FIRST_SHIFT_EDGE, WORKLOAD_SETTINGS)
    return update + APPLY_CYCLES + 60


def run_usecase() -> Run:
    run = new_run("usecase", 13)
    run.idle_until(settings_loaded(run))
    line_period = clock_hz() / USECASE_RATE_HZ / USECASE_RASTER_LINES
    lines = USECASE_ROWS * USECASE_RASTER_LINES // USECASE_ACTIVE_LINES
    start = run.now

    # each line starts at the cycle nearest to its place in the raster
    for frame in range(USECASE_FRAMES):
        scene = Scene(run.rng, black=WORKLOAD_SETTINGS.black_level, ratio=9.0)
        for row in range(USECASE_ROWS):
            run.idle_until(start + round((frame * lines + row) * line_period))
            at = run.clusters(scene.row(row, USECASE_WIDTH), sof=(row == 0))
            if row == 0:
                run.expect[at] = WORKLOAD_SETTINGS
    run.idle_until(start + round(USECASE_FRAMES * lines * line_period))
    run.window = (start, run.now - 1)
    return run


def run_idle() -> Run:
    run = new_run("idle", 14)
    run.idle_until(settings_loaded(run))
    scene = Scene(run.rng, black=WORKLOAD_SETTINGS.black_level, ratio=9.0)
    run.frame(scene, IDLE_WIDTH, rows=IDLE_ROWS, expect=WORKLOAD_SETTINGS)
    run.idle(IDLE_MARGIN)
    start = run.now
    run.idle(IDLE_WINDOW)
    run.window = (start, run.now - 1)
    return run


# derivative runs

# The derivative's raw rows lie in words of 11 sites and its fused rows in words of 16, in row
# slots that rotate with the rows, and it loses no line-buffer write at any width or gap
# (specification, Line buffers of the derivative dms_w). These runs therefore compare odd widths
# in full, which revision C's write queues do not allow, and serve dms_w only. Each frame keeps
# one width, so every pixel is known.
WIDE_LONG_WIDTH = 3840
WIDE_GAPS_WIDTH = 12
WIDE_GAPS_ROWS = 16
WIDE_SHORT_GAPS = ((0,), (1,), (0, 1), (1, 1, 0), (0, 0, 1))
WIDE_ODD_WIDTHS = tuple(16 * k + 17 for k in (0, 1, 2, 60))
SCENE_KINDS = ("natural", "random")


def every_pair(values: Sequence[int]) -> List[int]:
    """Values in which each one follows each one, itself included."""
    return [value for pair in itertools.product(values, repeat=2) for value in pair]


def run_wide_long_lines() -> Run:
    run = new_run("wide_long_lines", 15)
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)

    # 20 lines with no idle cycle, so each of the four row slots takes five rows
    for kind in SCENE_KINDS:
        run.frame(Scene(run.rng, kind=kind), WIDE_LONG_WIDTH, expect=DEFAULT_SETTINGS)
    run.frame(Scene(run.rng), WIDE_LONG_WIDTH, rows=4)
    run.finish()
    return run


def run_wide_gaps() -> Run:
    run = new_run("wide_gaps", 16)
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)

    # every order of the four gaps, then every gap behind every gap
    gaps = [gap for order in itertools.permutations(range(4)) for gap in order]
    gaps += every_pair(range(4))
    rows = WIDE_GAPS_ROWS
    for frame in range(len(gaps) // rows):
        chosen = gaps[frame * rows:(frame + 1) * rows]
        scene = Scene(run.rng, kind=SCENE_KINDS[frame % 2])
        run.frame(scene, WIDE_GAPS_WIDTH, rows=rows, gaps=chosen, expect=DEFAULT_SETTINGS)
        run.idle(chosen[-1])
    run.frame(Scene(run.rng), WIDE_GAPS_WIDTH, rows=4)
    run.finish()
    return run


def run_wide_short_lines() -> Run:
    run = new_run("wide_short_lines", 17)
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)

    # every width of 4 to 7 behind every width, with gaps of 0 and 1 inside and between frames
    for k, width in enumerate(every_pair(range(4, 8))):
        scene = Scene(run.rng, kind=SCENE_KINDS[k % 2])
        run.frame(scene, width, gaps=WIDE_SHORT_GAPS[k % len(WIDE_SHORT_GAPS)], expect=DEFAULT_SETTINGS)
        run.idle(k % 2)
    run.frame(Scene(run.rng), 4, rows=4)
    run.finish()
    return run


def run_wide_odd_lines() -> Run:
    run = new_run("wide_odd_lines", 18)
    run.idle_until(RESET_CYCLES + ACCEPT_DELAY)

    # one site past a fused word, with no idle cycle between lines and then with one
    for gap in (0, 1):
        for k, width in enumerate(WIDE_ODD_WIDTHS):
            scene = Scene(run.rng, kind=SCENE_KINDS[k % 2])
            run.frame(scene, width, gaps=(gap,), expect=DEFAULT_SETTINGS)
            run.idle(gap)
    run.frame(Scene(run.rng), WIDE_ODD_WIDTHS[0], rows=4)
    run.finish()
    return run


BUILDERS = {
    "workload": run_workload, "gaps": run_gaps, "frames": run_frames, "extremes": run_extremes,
    "ring": run_ring, "core_reset": run_core_reset, "ring_reset": run_ring_reset,
    "width_change": run_width_change, "errors": run_errors, "stop": run_stop, "random": run_random,
    "reset_sweep": run_reset_sweep, "usecase": run_usecase, "idle": run_idle,
    "wide_long_lines": run_wide_long_lines, "wide_gaps": run_wide_gaps,
    "wide_short_lines": run_wide_short_lines, "wide_odd_lines": run_wide_odd_lines,
}


# output

@dataclass
class Case:
    name: str
    stimulus: List[int]
    expected: List[int]
    ring: List[int]
    frames: int
    pixels: int
    known: int
    window: Optional[Tuple[int, int]] = None

    def files(self) -> Dict[str, List[str]]:
        lines = lambda words, digits: [HEADER] + [f"{w:0{digits}x}" for w in words]
        files = {
            "stimulus.hex": lines(self.stimulus, 12),
            "expected.hex": lines(self.expected, 16),
            "ring.hex": lines(self.ring, 52),
            "run.txt": [str(len(self.stimulus))],
        }
        if self.window:
            files["window.txt"] = [HEADER, f"first {self.window[0]}", f"last {self.window[1]}"]
        return files

    def summary(self) -> str:
        return (f"{self.name:13s} {len(self.stimulus):7d} cycles {self.frames:3d} frames "
                f"{self.pixels:7d} output pixels {self.known:7d} known")


def layout_period(name: str, period: float) -> float:
    """Core period at which a run places its cycles and ring operations."""
    if name in SHARED_RUNS:
        return min(GRADE_PERIODS_NS + (period,))
    return period


def build(name: str, n_green: int = N_GREEN, period: float = CLK_NS) -> Case:
    global period_ns
    period_ns = layout_period(name, period)
    try:
        run = BUILDERS[name]()
        period_ns = period
        schedule = RingSchedule(run.ops)
        parse = parse_input(run.cycles)
        settings = schedule.frame_settings(parse)
    finally:
        period_ns = CLK_NS
    for start, want in run.expect.items():
        if start not in settings:
            raise ValueError(f"{name}: no accepted frame starts at cycle {start}")
        if settings[start] != want:
            raise ValueError(f"{name}: frame at {start} gets {settings[start]}, expected {want}")
    outputs = DmsModel(n_green).run(run.cycles, settings)
    pixels = sum(o.valid for o in outputs)
    known = sum(1 for o in outputs if o.valid and o.known)
    if name in WIDE_RUNS and known != pixels:
        raise ValueError(f"{name}: {pixels - known} of {pixels} output pixels are unknown")
    if run.window and run.window[1] != len(run.cycles) - 1:
        raise ValueError(f"{name}: the window ends at cycle {run.window[1]}, the run at {len(run.cycles) - 1}")
    return Case(name, [c.word() for c in run.cycles], [o.word() for o in outputs],
                [op.word() for op in schedule.ops], len(parse.frames), pixels, known, run.window)


def write_case(case: Case, folder: str):
    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)
    for filename, lines in case.files().items():
        with open(os.path.join(path, filename), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the Landrail-DMS testbench cases.")
    parser.add_argument("runs", nargs="*", help="runs to build (default: all testbench runs)")
    parser.add_argument("--power", action="store_true", help="build the power runs instead")
    parser.add_argument("--wide", action="store_true", help="build the runs of the derivative dms_w instead")
    parser.add_argument("--out", default=CASES, help="folder of the case folders")
    parser.add_argument("--n-green", type=int, default=N_GREEN)
    parser.add_argument("--period-ns", type=float, default=CLK_NS, help="core clock period")
    args = parser.parse_args(argv)
    if args.power and args.wide:
        parser.error("--power and --wide exclude each other")
    args.runs = args.runs or list(POWER_RUNS if args.power else WIDE_RUNS if args.wide else RUNS)
    for name in args.runs:
        if name not in BUILDERS:
            parser.error(f"unknown run {name}")
    for name in args.runs:
        case = build(name, args.n_green, args.period_ns)
        write_case(case, args.out)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())

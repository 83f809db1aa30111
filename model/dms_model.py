import argparse
import os
import sys
from dataclasses import dataclass, field
from typing import Callable, Dict, List, NamedTuple, Optional, Sequence, Tuple, Union

LATENCY = 31
ACCEPT_DELAY = 128
MAX_LINE = 4096
MIN_LINE = 4
MIN_FRAME_ROWS = 8
STARTUP_UNCHECKED = 1
RING_BITS = 171
TABLE_LSB = 33
PHASE_LSB = 169

NEIGHBORS = ((0, -1), (0, 1), (-1, 0), (1, 0), (-1, -1), (-1, 1), (1, -1), (1, 1))
WEST, EAST, NORTH, SOUTH = NEIGHBORS[:4]
DIAGONALS = NEIGHBORS[4:]


# settings

def default_table():
    return tuple(max(255 - 16 * k, 0) for k in range(17))


@dataclass(frozen=True)
class Settings:
    black_level: int = 64
    exposure_ratio: int = 64
    saturation_level: int = 1900
    motion_shift: int = 2
    motion_table: Tuple[int, ...] = field(default_factory=default_table)
    bayer_phase: int = 0

    def __post_init__(self):
        limits = (("black_level", 10), ("exposure_ratio", 8), ("saturation_level", 11),
                  ("motion_shift", 4), ("bayer_phase", 2))
        for name, bits in limits:
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit {bits} bits")
        if len(self.motion_table) != 17 or not all(0 <= entry <= 255 for entry in self.motion_table):
            raise ValueError("motion_table needs 17 entries of 8 bits")
        object.__setattr__(self, "motion_table", tuple(self.motion_table))

    def pack(self) -> int:
        value = self.black_level
        value |= self.exposure_ratio << 10
        value |= self.saturation_level << 18
        value |= self.motion_shift << 29
        for k, entry in enumerate(self.motion_table):
            value |= entry << (TABLE_LSB + 8 * k)
        value |= self.bayer_phase << PHASE_LSB
        return value

    @classmethod
    def unpack(cls, value: int) -> "Settings":
        return cls(
            black_level=value & 0x3FF,
            exposure_ratio=(value >> 10) & 0xFF,
            saturation_level=(value >> 18) & 0x7FF,
            motion_shift=(value >> 29) & 0xF,
            motion_table=tuple((value >> (TABLE_LSB + 8 * k)) & 0xFF for k in range(17)),
            bayer_phase=(value >> PHASE_LSB) & 3,
        )


DEFAULT_SETTINGS = Settings()


# arithmetic

def clamp16(value: int) -> int:
    return min(max(value, 0), 65535)


def reflect(index: int, lo: int, hi: int) -> int:
    if index < lo:
        index = 2 * lo - index
    elif index > hi:
        index = 2 * hi - index
    return min(max(index, lo), hi)


def unpack_cluster(px: int) -> Tuple[int, int, int, int]:
    return (px & 1023, (px >> 10) & 1023, (px >> 20) & 1023, (px >> 30) & 1023)


def pack_cluster(p0: int, p1: int, p2: int, p3: int) -> int:
    return p0 | (p1 << 10) | (p2 << 20) | (p3 << 30)


def binning(px: int, black_level: int) -> Tuple[int, int]:
    p0, p1, p2, p3 = unpack_cluster(px)
    long = max(p0 - black_level, 0) + max(p1 - black_level, 0)
    short = max(p2 - black_level, 0) + max(p3 - black_level, 0)
    return long, short


def resample_long(above: int, center: int, below: int) -> int:
    return (above + 5 * center + 2 * below + 4) >> 3


def resample_short(above: int, center: int, below: int) -> int:
    return (2 * above + 5 * center + below + 4) >> 3


def scale_short(short: int, exposure_ratio: int) -> int:
    return (short * exposure_ratio + 4) >> 3


def rows_saturated(row_longs: Sequence[int], levels: Sequence[int]) -> bool:
    """Whether any binned long of rows c-2, c and c+2 at the center site reaches its own frame's level."""
    return any(long >= level for long, level in zip(row_longs, levels))


def motion_weight(longs: Sequence[int], shorts: Sequence[int], settings: Settings,
                  row_saturated: bool = False) -> int:
    """Weight w of the long sample, from sites x-2, x and x+2 of center row c."""
    scaled = [scale_short(short, settings.exposure_ratio) for short in shorts]
    difference = sum(abs(long - scaled_short) for long, scaled_short in zip(longs, scaled))
    q = min(difference >> settings.motion_shift, 255)
    i, f = q >> 4, q & 15
    table = settings.motion_table
    weight = (table[i] * (16 - f) + table[i + 1] * f + 8) >> 4
    if longs[1] >= settings.saturation_level or row_saturated:
        weight = 0
    return weight


def blend(weight: int, long: int, scaled_short: int) -> int:
    return (weight * long + (256 - weight) * scaled_short + 128) >> 8


def fuse(longs: Sequence[int], shorts: Sequence[int], settings: Settings, row_saturated: bool = False) -> int:
    weight = motion_weight(longs, shorts, settings, row_saturated)
    return blend(weight, longs[1], scale_short(shorts[1], settings.exposure_ratio))


def color_code(bayer_phase: int, row_parity: int, x: int) -> int:
    return bayer_phase ^ (((row_parity & 1) << 1) | (x & 1))


def demosaic(window: Sequence[Sequence[int]], code: int, n_green: int = 5) -> Tuple[int, int, int]:
    """RGB of the center of a mirrored 5x5 window, with window[i + 2][j + 2] = F(i, j)."""

    def f(i, j):
        return window[i + 2][j + 2]

    center = f(0, 0)
    h = abs(f(0, -1) - f(0, 1)) + abs(2 * center - f(0, -2) - f(0, 2))
    v = abs(f(-1, 0) - f(1, 0)) + abs(2 * center - f(-2, 0) - f(2, 0))
    gh = clamp16((2 * (f(0, -1) + f(0, 1)) + 2 * center - f(0, -2) - f(0, 2) + 2) >> 2)
    gv = clamp16((2 * (f(-1, 0) + f(1, 0)) + 2 * center - f(-2, 0) - f(2, 0) + 2) >> 2)

    green_center = code in (1, 2)
    if green_center:
        g0 = center
    else:
        g0 = gh if h <= v else gv

    green = {}
    for n, (pi, pj) in enumerate(NEIGHBORS):
        if n < n_green - 1:
            west, east = f(pi, pj - 1), f(pi, pj + 1)
            north, south = f(pi - 1, pj), f(pi + 1, pj)
            if abs(west - east) <= abs(north - south):
                green[(pi, pj)] = (west + east + 1) >> 1
            else:
                green[(pi, pj)] = (north + south + 1) >> 1
        else:
            green[(pi, pj)] = g0

    def difference(p):
        return f(*p) - green[p]

    if green_center:
        xh = clamp16((2 * g0 + difference(WEST) + difference(EAST) + 1) >> 1)
        xv = clamp16((2 * g0 + difference(NORTH) + difference(SOUTH) + 1) >> 1)
        if code == 1:
            return xh, center, xv
        return xv, center, xh

    xd = clamp16((4 * g0 + sum(difference(p) for p in DIAGONALS) + 2) >> 2)
    if code == 0:
        return center, g0, xd
    return xd, g0, center


# input stage

class PortCycle(NamedTuple):
    rst_n: int
    valid: int = 0
    sof: int = 0
    eol: int = 0
    px: int = 0

    def word(self) -> int:
        return (self.px | (self.valid << 40) | (self.sof << 41) | (self.eol << 42)
                | (self.rst_n << 43))

    @classmethod
    def from_word(cls, word: int) -> "PortCycle":
        return cls((word >> 43) & 1, (word >> 40) & 1, (word >> 41) & 1, (word >> 42) & 1,
                   word & ((1 << 40) - 1))


@dataclass
class Frame:
    start: int
    epoch: int
    first_row: int
    rows: int = 0
    index: int = 0


@dataclass
class Line:
    start: int
    sof: bool
    epoch: int
    pixels: List[int] = field(default_factory=list)
    cut_by_reset: bool = False
    row: Optional[int] = None
    frame: Optional[Frame] = None
    dropped: str = ""

    @property
    def width(self) -> int:
        return len(self.pixels)


@dataclass
class Epoch:
    index: int
    reset_cycle: int
    release: Optional[int] = None
    end: Optional[int] = None
    rows: List[Line] = field(default_factory=list)
    frames: List[Frame] = field(default_factory=list)

    @property
    def accept_from(self) -> Optional[int]:
        return None if self.release is None else self.release + ACCEPT_DELAY


@dataclass
class Parse:
    epochs: List[Epoch]
    lines: List[Line]

    @property
    def frames(self) -> List[Frame]:
        return [frame for epoch in self.epochs for frame in epoch.frames]


def parse_input(cycles: Sequence[PortCycle]) -> Parse:
    """Lines, rows and frames as the input stage sees them."""
    if not cycles or cycles[0].rst_n:
        raise ValueError("a stimulus must start in core reset")
    epochs: List[Epoch] = []
    lines: List[Line] = []
    epoch: Optional[Epoch] = None
    open_line: Optional[Line] = None
    frame_count = 0

    def close(line: Line):
        nonlocal frame_count
        lines.append(line)
        if line.width < MIN_LINE:
            line.dropped = "short"
            return
        frame = epoch.frames[-1] if epoch.frames else None
        if line.sof and (frame is None or frame.rows >= MIN_FRAME_ROWS):
            frame = Frame(line.start, epoch.index, len(epoch.rows), index=frame_count)
            frame_count += 1
            epoch.frames.append(frame)
        elif frame is None:
            line.dropped = "no frame"
            return
        line.row = len(epoch.rows)
        line.frame = frame
        frame.rows += 1
        epoch.rows.append(line)

    for t, cycle in enumerate(cycles):
        if not cycle.rst_n:
            if epoch is None or epoch.release is not None:
                if open_line is not None:
                    open_line.cut_by_reset = True
                    close(open_line)
                    open_line = None
                if epoch is not None:
                    epoch.end = t
                epoch = Epoch(len(epochs), t)
                epochs.append(epoch)
            continue
        if epoch.release is None:
            epoch.release = t
        if t < epoch.accept_from:
            continue
        if open_line is not None and not cycle.valid:
            close(open_line)
            open_line = None
        if cycle.valid:
            if open_line is None:
                open_line = Line(t, bool(cycle.sof), epoch.index)
            open_line.pixels.append(cycle.px)
            if cycle.eol or open_line.width == MAX_LINE:
                close(open_line)
                open_line = None
    if open_line is not None:
        close(open_line)
    return Parse(epochs, lines)


# pipe

class Output(NamedTuple):
    valid: int = 0
    sof: int = 0
    eol: int = 0
    r: int = 0
    g: int = 0
    b: int = 0
    known: int = 1
    check: int = 1

    def word(self) -> int:
        return (self.r | (self.g << 16) | (self.b << 32) | (self.valid << 48) | (self.sof << 49)
                | (self.eol << 50) | (self.known << 51) | (self.check << 52))

    @classmethod
    def from_word(cls, word: int) -> "Output":
        return cls((word >> 48) & 1, (word >> 49) & 1, (word >> 50) & 1, word & 0xFFFF,
                   (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 51) & 1, (word >> 52) & 1)


IDLE = Output()
UNCHECKED = Output(known=0, check=0)

SettingsSource = Union[None, Callable[[Frame], Optional[Settings]], Dict[int, Optional[Settings]]]


class DmsModel:
    def __init__(self, n_green: int = 5):
        if not 3 <= n_green <= 9:
            raise ValueError("N_GREEN is 3 to 9")
        self.n_green = n_green

    def run(self, cycles: Sequence[PortCycle], settings: SettingsSource = None) -> List[Output]:
        """Expected output ports for every cycle of the stimulus.

        settings maps each accepted frame to its settings, either as a function
        of the Frame or as a dict keyed by the frame's start cycle. A frame that
        it does not name runs with the reset values, and a frame mapped to None
        has unknown data.
        """
        if settings is None:
            lookup = lambda frame: DEFAULT_SETTINGS
        elif callable(settings):
            lookup = settings
        else:
            lookup = lambda frame: settings.get(frame.start, DEFAULT_SETTINGS)

        parse = parse_input(cycles)
        outputs = [IDLE] * len(cycles)
        for t in range(min(STARTUP_UNCHECKED, len(cycles))):
            outputs[t] = UNCHECKED
        for epoch in parse.epochs:
            frame_settings = {id(frame): lookup(frame) for frame in epoch.frames}
            last = epoch.end if epoch.end is not None else len(cycles) - 1
            for cycle, output in self._epoch_pixels(epoch, frame_settings):
                if cycle <= last and cycle < len(cycles):
                    outputs[cycle] = output
        return outputs

    def _epoch_pixels(self, epoch: Epoch, frame_settings):
        rows = epoch.rows
        identity = [(epoch.index, g) for g in range(len(rows))]
        frame_end = {}
        for k, frame in enumerate(epoch.frames):
            if k + 1 < len(epoch.frames):
                frame_end[id(frame)] = epoch.frames[k + 1].first_row - 1

        def span(row: int, line: int) -> Tuple[int, int]:
            frame = rows[row].frame
            hi = frame_end.get(id(frame), line)
            return frame.first_row, min(hi, line)

        # line buffers
        # A slot keeps the row that wrote it beside the value, and a read that finds
        # another row gives None. The buffers start empty at every core reset because
        # the hardware never reads a word written before it.
        raw: List[List[Optional[tuple]]] = [[None] * 4 for _ in range(MAX_LINE)]
        fused: List[List[Optional[tuple]]] = [[None] * 4 for _ in range(MAX_LINE)]

        for g, line in enumerate(rows):
            width = line.width
            settings_g = frame_settings[id(line.frame)]
            if settings_g is None:
                current = [None] * width
            else:
                current = [binning(px, settings_g.black_level) for px in line.pixels]

            # pass 1
            c = g - 2
            fused_row: List[Optional[int]] = [None] * width
            if c >= 0:
                settings_c = frame_settings[id(rows[c].frame)]
                lo, hi = span(c, g)
                mirrored = [reflect(c + k, lo, hi) for k in (-2, 0, 2)]
                sources = [g - r for r in mirrored]
                row_settings = [frame_settings[id(rows[r].frame)] for r in mirrored]
                planes = []
                for source in sources:
                    if source == 0:
                        planes.append(current)
                        continue
                    want = identity[g - source]
                    plane = []
                    for x in range(width):
                        slot = raw[x][source - 1]
                        plane.append(slot[1] if slot is not None and slot[0] == want else None)
                    planes.append(plane)

                long_c: List[Optional[int]] = [None] * width
                short_c: List[Optional[int]] = [None] * width
                for x in range(width):
                    above, center, below = planes[0][x], planes[1][x], planes[2][x]
                    if above is None or center is None or below is None:
                        continue
                    long_c[x] = resample_long(above[0], center[0], below[0])
                    short_c[x] = resample_short(above[1], center[1], below[1])

                right = min(rows[c].width, width) - 1
                if settings_c is not None and None not in row_settings:
                    levels = [bank.saturation_level for bank in row_settings]
                    for x in range(right + 1):
                        sites = (reflect(x - 2, 0, right), x, reflect(x + 2, 0, right))
                        longs = [long_c[s] for s in sites]
                        shorts = [short_c[s] for s in sites]
                        if None in longs or None in shorts:
                            continue
                        # the row flag is taken at the center site only, never at a mirrored one
                        saturated = rows_saturated([plane[x][0] for plane in planes], levels)
                        fused_row[x] = fuse(longs, shorts, settings_c, saturated)

            # pass 2
            d = g - 4
            if d >= 0:
                row_d = rows[d]
                settings_d = frame_settings[id(row_d.frame)]
                lo, hi = span(d, g)
                views = []
                for i in range(-2, 3):
                    r = reflect(d + i, lo, hi)
                    if r == c:
                        views.append(fused_row)
                        continue
                    back = c - r
                    want = identity[r]
                    view = []
                    for x in range(width):
                        slot = fused[x][back - 1]
                        view.append(slot[1] if slot is not None and slot[0] == want else None)
                    views.append(view)

                right = min(row_d.width, width) - 1
                parity = (d - lo) & 1
                first = row_d.frame.first_row == d
                for x in range(right + 1):
                    sof = int(first and x == 0)
                    eol = int(x == right)
                    cycle = line.start + x + LATENCY
                    columns = [reflect(x + j, 0, right) for j in range(-2, 3)]
                    window = [[view[col] for col in columns] for view in views]
                    if settings_d is None or any(None in row for row in window):
                        yield cycle, Output(1, sof, eol, 0, 0, 0, known=0)
                        continue
                    code = color_code(settings_d.bayer_phase, parity, x)
                    red, green, blue = demosaic(window, code, self.n_green)
                    yield cycle, Output(1, sof, eol, red, green, blue)

            # write-back of the columns that this line reaches
            row_identity = identity[g]
            center_identity = identity[c] if c >= 0 else None
            for x in range(width):
                slots = raw[x]
                slots[3] = slots[2]
                slots[2] = slots[1]
                slots[1] = slots[0]
                slots[0] = (row_identity, current[x])
                slots = fused[x]
                slots[3] = slots[2]
                slots[2] = slots[1]
                slots[1] = slots[0]
                slots[0] = (center_identity, fused_row[x])


# files

HEADER = "// generated by model/generate_cases.py, do not edit"


def read_hex(path: str) -> List[int]:
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_hex(path: str, words: Sequence[int], digits: int):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Landrail-DMS reference model on a stimulus file.")
    parser.add_argument("stimulus", help="stimulus.hex")
    parser.add_argument("--ring", help="ring.hex that decides each frame's settings")
    parser.add_argument("--n-green", type=int, default=9)
    parser.add_argument("--period-ns", type=float, default=0.8889,
                        help="core clock period of the capture, which decides the frame an update reaches")
    parser.add_argument("--output", help="expected.hex to write (default: print a summary only)")
    parser.add_argument("--compare", help="expected.hex to compare against")
    args = parser.parse_args(argv)

    cycles = [PortCycle.from_word(word) for word in read_hex(args.stimulus)]
    settings = None
    if args.ring:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import generate_cases
        generate_cases.period_ns = args.period_ns
        try:
            settings = generate_cases.RingSchedule.from_file(args.ring).frame_settings(parse_input(cycles))
        finally:
            generate_cases.period_ns = generate_cases.CLK_NS
    outputs = DmsModel(args.n_green).run(cycles, settings)

    valid = sum(output.valid for output in outputs)
    known = sum(output.valid and output.known for output in outputs)
    print(f"{len(outputs)} cycles, {valid} output pixels, {known} known")

    if args.output:
        write_hex(args.output, [output.word() for output in outputs], 16)
    if args.compare:
        reference = read_hex(args.compare)
        if len(reference) != len(outputs):
            print(f"{args.compare} holds {len(reference)} cycles")
            return 1
        mismatches = [t for t, (output, word) in enumerate(zip(outputs, reference)) if output.word() != word]
        for t in mismatches[:10]:
            print(f"cycle {t}: model {outputs[t].word():016x} file {reference[t]:016x}")
        print(f"{len(mismatches)} mismatching cycles")
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())

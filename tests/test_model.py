import filecmp
import itertools
import json
import os
import re
import random
import sys
from dataclasses import dataclass
from functools import lru_cache
from typing import Tuple

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dms_model as model  # noqa: E402
import generate_cases as generator  # noqa: E402

# demosaic window, F(i, j) = WINDOW[i + 2][j + 2]
WINDOW = (
    (10, 20, 30, 40, 50),
    (12, 60, 14, 80, 16),
    (30, 70, 100, 90, 20),
    (18, 40, 22, 50, 24),
    (60, 70, 80, 90, 99),
)


def settings(**fields):
    return model.Settings(**fields)


# binning, resampler, motion, blend

def test_binning_subtracts_black_and_clamps_at_zero():
    px = model.pack_cluster(100, 30, 64, 1023)
    assert model.binning(px, 64) == (36 + 0, 0 + 959)
    assert model.binning(model.pack_cluster(1023, 1023, 0, 0), 0) == (2046, 0)
    assert model.binning(model.pack_cluster(1023, 1023, 1023, 1023), 1023) == (0, 0)


def test_cluster_bit_positions():
    px = (1 << 0) | (2 << 10) | (3 << 20) | (4 << 30)
    assert model.unpack_cluster(px) == (1, 2, 3, 4)


def test_resampler_weights_and_rounding():
    # eighths from above, 1, 5, 2 for long and 2, 5, 1 for short
    assert model.resample_long(100, 200, 300) == (100 + 1000 + 600 + 4) // 8 == 213
    assert model.resample_short(100, 200, 300) == (200 + 1000 + 300 + 4) // 8 == 188
    assert model.resample_long(4, 0, 0) == 1
    assert model.resample_long(3, 0, 0) == 0
    assert model.resample_short(2, 0, 0) == 1
    assert model.resample_long(2046, 2046, 2046) == 2046


def test_scaled_short():
    assert model.scale_short(100, 64) == 800
    assert model.scale_short(1, 4) == 1
    assert model.scale_short(1, 3) == 0
    assert model.scale_short(2046, 255) == 65216


def test_motion_table_last_segment():
    # zero shorts and shift 0 give D = 100 + 50 + 100 = 250, i = 15, f = 10
    table = (0,) * 15 + (100, 20)
    chosen = settings(motion_shift=0, motion_table=table)
    assert model.motion_weight((100, 50, 100), (0, 0, 0), chosen) == (100 * 6 + 20 * 10 + 8) >> 4 == 50
    # blend (50 * 50 + 206 * 0 + 128) >> 8
    assert model.fuse((100, 50, 100), (0, 0, 0), chosen) == 10


def test_motion_shift_and_limit():
    table = tuple(range(0, 255, 15))
    assert len(table) == 17
    # D = 1200 >> 2 = 300 is limited to 255, i = 15, f = 15
    chosen = settings(motion_shift=2, motion_table=table)
    assert model.motion_weight((400, 400, 400), (0, 0, 0), chosen) == (225 * 1 + 240 * 15 + 8) >> 4 == 239
    # shorts scaled by 8.0 cancel the longs, D = 0 and w = T[0]
    chosen = settings(exposure_ratio=64, motion_table=(77,) + (0,) * 16)
    assert model.motion_weight((80, 160, 240), (10, 20, 30), chosen) == 77
    # D = |50 - 40| * 3 = 30 >> 1 = 15, i = 0, f = 15
    chosen = settings(exposure_ratio=64, motion_shift=1, motion_table=(16, 32) + (0,) * 15)
    assert model.motion_weight((50, 50, 50), (5, 5, 5), chosen) == (16 * 1 + 32 * 15 + 8) >> 4 == 31


def test_saturation_forces_zero_weight():
    chosen = settings(saturation_level=1000, motion_table=(255,) * 17)
    assert model.motion_weight((0, 999, 0), (0, 0, 0), chosen) == 255
    assert model.motion_weight((0, 1000, 0), (0, 0, 0), chosen) == 0
    # with w = 0 the result is the scaled short sample
    assert model.fuse((0, 1000, 0), (0, 90, 0), chosen) == model.scale_short(90, 64) == 720
    chosen = settings(saturation_level=0, motion_table=(255,) * 17)
    assert model.motion_weight((0, 0, 0), (0, 0, 0), chosen) == 0
    chosen = settings(saturation_level=2047, motion_table=(255,) * 17)
    assert model.motion_weight((0, 2046, 0), (0, 0, 0), chosen) == 255


def test_row_flag_from_each_row_alone():
    # L[c-2] = 1918 with L[c] = L[c+2] = 1000 gives Lc = 1115, below the level of 1900
    chosen = settings(motion_table=(255,) * 17)
    levels = (1900,) * 3
    assert model.resample_long(1918, 1000, 1000) == 1115
    assert model.motion_weight((1115,) * 3, (0,) * 3, chosen) == 255
    for rows in ((1918, 1000, 1000), (1000, 1918, 1000), (1000, 1000, 1918)):
        center = model.resample_long(*rows)
        assert center < 1900
        assert model.rows_saturated(rows, levels)
        assert model.motion_weight((center,) * 3, (0,) * 3, chosen, model.rows_saturated(rows, levels)) == 0
    assert not model.rows_saturated((1000,) * 3, levels)


def test_row_flag_at_the_level():
    assert model.rows_saturated((1000, 1000, 1900), (1900,) * 3)
    assert not model.rows_saturated((1899,) * 3, (1900,) * 3)
    # a binned long sum is at most 2046, so level 2047 never raises the flag and level 0 always does
    assert model.rows_saturated((0,) * 3, (0,) * 3)
    assert not model.rows_saturated((2046,) * 3, (2047,) * 3)


def test_row_flag_takes_each_row_own_level():
    assert not model.rows_saturated((1650, 1000, 1000), (1800, 1600, 1600))
    assert model.rows_saturated((1000, 1000, 1650), (1800, 1800, 1600))


def test_row_flag_adds_to_the_center_compare():
    chosen = settings(saturation_level=1000, motion_table=(255,) * 17)
    assert model.motion_weight((0, 1000, 0), (0, 0, 0), chosen, False) == 0
    assert model.motion_weight((0, 999, 0), (0, 0, 0), chosen, True) == 0
    assert model.fuse((0, 999, 0), (0, 90, 0), chosen, True) == model.scale_short(90, 64)


def test_blend_rounds_half_up():
    assert model.blend(128, 3, 0) == 2
    assert model.blend(1, 128, 0) == 1
    assert model.blend(1, 127, 0) == 0
    assert model.blend(0, 2046, 65216) == 65216
    assert model.blend(255, 2046, 0) == (255 * 2046 + 128) >> 8 == 2038


# demosaic

def test_direction_and_center_green():
    # H = |70 - 90| + |200 - 30 - 20| = 170, V = |14 - 22| + |200 - 30 - 80| = 98
    # Gv = (2 (14 + 22) + 200 - 30 - 80 + 2) >> 2 = 41, vertical since H > V
    red, green, blue = model.demosaic(WINDOW, 0)
    assert (red, green) == (100, 41)


def test_red_center():
    # diagonals use G0 with N_GREEN = 5, Xd = (4 * 41 + (60 + 80 + 40 + 50 - 4 * 41) + 2) >> 2
    assert model.demosaic(WINDOW, 0, 5) == (100, 41, 58)


def test_blue_center():
    assert model.demosaic(WINDOW, 3, 5) == (58, 41, 100)


def test_green_centers():
    # W vertical, H 70 > V 20, (60 + 40 + 1) >> 1 = 50
    # E vertical, H 80 > V 30, (80 + 50 + 1) >> 1 = 65
    # N horizontal, H 20 <= V 70, (60 + 80 + 1) >> 1 = 70
    # S horizontal, H 10 <= V 20, (40 + 50 + 1) >> 1 = 45
    # Xh = (200 + (70 - 50) + (90 - 65) + 1) >> 1 = 123
    # Xv = (200 + (14 - 70) + (22 - 45) + 1) >> 1 = 61
    assert model.demosaic(WINDOW, 1, 5) == (123, 100, 61)
    assert model.demosaic(WINDOW, 2, 5) == (61, 100, 123)


def test_n_green_fallback():
    # N_GREEN = 3 leaves N and S on G0 = 100, Xv = (200 + (14 - 100) + (22 - 100) + 1) >> 1 = 18
    assert model.demosaic(WINDOW, 1, 3) == (123, 100, 18)
    # N_GREEN = 9 gives NW 13, NE 15, SW 70 and SE 90 from their own gradients
    # Xd = (164 + (60 - 13) + (80 - 15) + (40 - 70) + (50 - 90) + 2) >> 2 = 52
    assert model.demosaic(WINDOW, 0, 9) == (100, 41, 52)
    # N_GREEN = 6 gives only NW its own estimate, the other diagonals use G0 = 41
    assert model.demosaic(WINDOW, 0, 6) == (100, 41, (164 + 47 + (80 - 41) + (40 - 41) + (50 - 41) + 2) >> 2)
    for n_green in range(3, 10):
        assert model.demosaic(WINDOW, 2, n_green)[1] == 100


def test_demosaic_clamps():
    # Xh below zero, with W and E estimates of 30,000 around a zero center
    low = [[0] * 5 for _ in range(5)]
    low[2][0] = low[2][4] = 60000
    low[1][1] = low[1][3] = 65000
    assert model.demosaic(low, 1, 5)[0] == 0
    # Xh above 65,535, with estimates of zero beside a bright center
    high = [[0] * 5 for _ in range(5)]
    high[2][1] = high[2][2] = high[2][3] = 65000
    assert model.demosaic(high, 1, 5)[0] == 65535
    # Gh below zero, with bright sites two away from a dark center
    dark = [[0] * 5 for _ in range(5)]
    dark[2][0] = dark[2][4] = 1000
    dark[0][2] = dark[4][2] = 1000
    assert model.demosaic(dark, 0, 5)[1] == 0
    flat = [[65000] * 5 for _ in range(5)]
    assert model.demosaic(flat, 0, 5) == (65000, 65000, 65000)


def test_color_codes():
    # RGGB has red at (0, 0), Gr at (0, 1), Gb at (1, 0) and blue at (1, 1)
    assert [model.color_code(0, r, x) for r in (0, 1) for x in (0, 1)] == [0, 1, 2, 3]
    assert [model.color_code(3, r, x) for r in (0, 1) for x in (0, 1)] == [3, 2, 1, 0]
    assert model.color_code(1, 2, 5) == 0


# borders

def test_reflect_inside_and_at_each_border():
    assert [model.reflect(i, 0, 9) for i in range(-2, 12)] == [2, 1] + list(range(10)) + [8, 7]
    assert model.reflect(6, 8, 20) == 10
    assert model.reflect(23, 8, 21) == 19


def test_reflect_narrow_spans_clamp():
    assert [model.reflect(i, 0, 0) for i in (-2, -1, 0, 1, 2)] == [0, 0, 0, 0, 0]
    assert [model.reflect(i, 0, 1) for i in (-2, -1, 0, 1, 2, 3)] == [1, 1, 0, 1, 0, 0]
    assert [model.reflect(i, 0, 2) for i in (-2, -1, 0, 1, 2, 3, 4)] == [2, 1, 0, 1, 2, 1, 0]


def test_settings_ring_layout():
    value = model.DEFAULT_SETTINGS.pack()
    assert value & 0x3FF == 64
    assert (value >> 10) & 0xFF == 64
    assert (value >> 18) & 0x7FF == 1900
    assert (value >> 29) & 0xF == 2
    assert (value >> 33) & 0xFF == 255
    assert (value >> (33 + 8 * 15)) & 0xFF == 15
    assert (value >> (33 + 8 * 16)) & 0xFF == 0
    assert value >> 169 == 0
    odd = settings(bayer_phase=3, black_level=1023)
    assert odd.pack() >> 169 == 3
    assert model.Settings.unpack(odd.pack()) == odd
    with pytest.raises(ValueError):
        settings(saturation_level=2048)


# input stage

def stream(*parts, reset=10):
    """Stimulus from parts: ("idle", n), ("reset", n) or ("line", width, flags)."""
    cycles = [model.PortCycle(0)] * reset
    for part in parts:
        if part[0] == "idle":
            cycles += [model.PortCycle(1)] * part[1]
        elif part[0] == "reset":
            cycles += [model.PortCycle(0)] * part[1]
        else:
            _, width, flags = part
            flags = flags.split()
            for x in range(width):
                eol = x == width - 1 and "noeol" not in flags
                sof = (x == 0 and "sof" in flags) or ("sof5" in flags and x == 5)
                cycles.append(model.PortCycle(1, 1, int(sof), int(eol), x))
    return cycles


ACCEPT = ("idle", model.ACCEPT_DELAY)


def widths(cycles):
    return [line.width for line in model.parse_input(cycles).epochs[-1].rows]


def test_line_parse_gap_odd_short_and_missing_eol():
    cycles = stream(ACCEPT, ("line", 8, "sof"), ("line", 9, "noeol"), ("idle", 1), ("line", 3, ""),
                    ("line", 6, ""), ("line", 5, "noeol"), ("line", 7, ""), ("idle", 2), ("line", 2, "sof"))
    parse = model.parse_input(cycles)
    assert [line.width for line in parse.lines] == [8, 9, 3, 6, 12, 2]
    assert [line.dropped for line in parse.lines] == ["", "", "short", "", "", "short"]
    assert widths(cycles) == [8, 9, 6, 12]


def test_line_longer_than_4096_closes():
    cycles = stream(ACCEPT, ("line", 8, "sof"), ("line", 4100, ""), ("line", 4099, ""))
    assert widths(cycles) == [8, 4096, 4, 4096]


def test_lines_without_open_frame_are_dropped():
    cycles = stream(ACCEPT, ("line", 8, ""), ("line", 3, "sof"), ("line", 8, ""), ("line", 8, "sof5"),
                    ("line", 8, "sof"), ("line", 8, ""))
    parse = model.parse_input(cycles)
    assert [line.dropped for line in parse.lines] == ["no frame", "short", "no frame", "no frame", "", ""]


def test_frame_needs_eight_rows_before_next_sof():
    parts = [ACCEPT] + [("line", 8, "sof")] * 5 + [("line", 8, "sof")] * 3 + [("line", 8, "sof")] * 2
    frames = model.parse_input(stream(*parts)).frames
    assert [(frame.first_row, frame.rows) for frame in frames] == [(0, 8), (8, 2)]


def test_accept_window_after_reset():
    # an SOF sampled at E0 + 127 opens its line one cluster later, without SOF
    late = model.parse_input(stream(("idle", model.ACCEPT_DELAY - 1), ("line", 8, "sof"), ("line", 8, "")))
    assert late.frames == []
    assert [line.width for line in late.lines] == [7, 8]
    exact = model.parse_input(stream(ACCEPT, ("line", 8, "sof")))
    assert [frame.start for frame in exact.frames] == [10 + model.ACCEPT_DELAY]


def test_reset_forgets_rows_and_cuts_the_open_line():
    cycles = stream(ACCEPT, ("line", 8, "sof"), ("line", 8, ""), ("line", 6, "noeol"), ("reset", 3), ACCEPT,
                    ("line", 8, ""), ("line", 8, "sof"))
    parse = model.parse_input(cycles)
    assert [len(epoch.rows) for epoch in parse.epochs] == [3, 1]
    assert parse.epochs[0].rows[-1].cut_by_reset
    assert parse.epochs[1].release == parse.epochs[0].end + 3


# output timing

def flat_frame(rows, width, sof=True):
    parts = []
    for y in range(rows):
        parts.append(("line", width, "sof" if sof and y == 0 else ""))
    return parts


def test_latency_is_31_cycles():
    cycles = stream(ACCEPT, *flat_frame(8, 8), ("idle", 3), *flat_frame(8, 8), ("idle", 60))
    outputs = model.DmsModel().run(cycles)
    rows = model.parse_input(cycles).epochs[0].rows
    first = next(t for t, output in enumerate(outputs) if output.valid)
    assert first == rows[4].start + model.LATENCY
    assert outputs[first].sof == 1
    for line in rows[4:]:
        for x in range(line.width):
            assert outputs[line.start + x + 31].valid
            assert outputs[line.start + x + 31].eol == (x == 7)
    assert sum(output.valid for output in outputs) == 12 * 8
    assert not outputs[rows[7].start + 8 + 31].valid


def test_rows_cut_and_padded_by_other_widths():
    cycles = stream(ACCEPT, *flat_frame(8, 12), *flat_frame(8, 8), *flat_frame(4, 16), ("idle", 40))
    outputs = model.DmsModel().run(cycles)
    rows = model.parse_input(cycles).epochs[0].rows
    # row 4 of the wide frame leaves during the first narrow line, cut with EOL on its last pixel sent
    line = rows[8]
    assert [outputs[line.start + x + 31].valid for x in range(8)] == [1] * 8
    assert [outputs[line.start + x + 31].eol for x in range(8)] == [0] * 7 + [1]
    # row 12 of the narrow frame leaves during a wide line, padded with valid low
    line = rows[16]
    assert [outputs[line.start + x + 31].valid for x in range(16)] == [1] * 8 + [0] * 8
    assert outputs[line.start + 7 + 31].eol
    assert outputs[line.start + 8 + 31] == model.IDLE


def output_rows(outputs):
    """Pixels, EOLs and late SOFs of every run of valid pixels that ends at an EOL or an idle cycle."""
    rows = []
    row = None
    for output in outputs:
        if not output.valid:
            if row:
                rows.append(tuple(row))
            row = None
            continue
        if row is None:
            row = [0, 0, 0]
        row[0] += 1
        row[1] += output.eol
        row[2] += int(output.sof and row[0] > 1)
        if output.eol:
            rows.append(tuple(row))
            row = None
    return rows


def test_every_row_ends_with_one_eol_after_a_change_to_a_shorter_line():
    cycles = stream(ACCEPT, *flat_frame(8, 24), *flat_frame(8, 8), *flat_frame(4, 16), ("idle", 40))
    outputs = model.DmsModel().run(cycles)
    assert output_rows(outputs) == [(24, 1, 0)] * 4 + [(8, 1, 0)] * 12


def test_core_reset_silences_outputs_from_the_next_cycle():
    cycles = stream(ACCEPT, *flat_frame(8, 16), ("reset", 4), ("idle", 200))
    outputs = model.DmsModel().run(cycles)
    fall = next(t for t in range(20, len(cycles)) if not cycles[t].rst_n)
    assert outputs[fall].valid
    assert all(output == model.IDLE for output in outputs[fall + 1:])
    assert outputs[0].check == 0 and outputs[1].check == 1


def test_width_change_inside_frame_is_unknown():
    parts = [ACCEPT] + flat_frame(4, 16) + [("line", 8, "")] + flat_frame(7, 16, sof=False) + [("idle", 40)]
    outputs = model.DmsModel().run(stream(*parts))
    valid = [output for output in outputs if output.valid]
    assert any(not output.known for output in valid)
    assert any(output.known for output in valid)
    assert all(output.check for output in outputs[1:])


def test_unknown_settings_mark_pixels_unknown():
    cycles = stream(ACCEPT, *flat_frame(8, 8), *flat_frame(8, 8), ("idle", 40))
    second = model.parse_input(cycles).frames[1].start
    outputs = model.DmsModel().run(cycles, {second: None})
    rows = model.parse_input(cycles).epochs[0].rows
    own = [outputs[rows[g].start + x + 31] for g in range(4, 12) for x in range(8)]
    assert all(output.known for output in own)
    later = [outputs[rows[g].start + x + 31] for g in range(12, 16) for x in range(8)]
    assert not any(output.known for output in later)


# model against the formulas row by row

@dataclass(frozen=True)
class RowFlag:
    """The row flag as the formulas give it, and through its fields the near misses of it."""
    enabled: bool = True
    offsets: Tuple[int, ...] = (-2, 0, 2)
    mirrored: bool = True
    strict: bool = False
    margin: int = 0
    bank: str = "own"
    neighbours: bool = False


def frame_reference(cycles, settings_of_frame, n_green=5, flag=RowFlag(), frames=None):
    parse = model.parse_input(cycles)
    assert len(parse.epochs) == 1
    rows = parse.epochs[0].rows
    first_rows = [frame.first_row for frame in parse.epochs[0].frames]
    width = [row.width for row in rows]
    frame_settings = [settings_of_frame(row.frame) for row in rows]

    def bounds(row, line):
        later = [first for first in first_rows if row < first <= line]
        return rows[row].frame.first_row, (min(later) - 1 if later else line)

    @lru_cache(maxsize=None)
    def binned(row, x):
        return model.binning(rows[row].pixels[x], frame_settings[row].black_level)

    def centered(row, x, line):
        lo, hi = bounds(row, line)
        above, center, below = (binned(model.reflect(row + k, lo, hi), x) for k in (-2, 0, 2))
        return (model.resample_long(above[0], center[0], below[0]),
                model.resample_short(above[1], center[1], below[1]))

    def raised(row, x, line, right):
        if not flag.enabled:
            return False
        lo, hi = bounds(row, line) if flag.mirrored else (0, line)
        sites = (model.reflect(x - 2, 0, right), x, model.reflect(x + 2, 0, right)) if flag.neighbours else (x,)
        for site in sites:
            for k in flag.offsets:
                source = model.reflect(row + k, lo, hi)
                if site >= width[source]:
                    continue
                bank = {"own": source, "incoming": line, "above": max(row - 2, 0)}[flag.bank]
                level = frame_settings[bank].saturation_level - flag.margin
                long = binned(source, site)[0]
                if long > level if flag.strict else long >= level:
                    return True
        return False

    @lru_cache(maxsize=None)
    def fused(row, x):
        line = row + 2
        right = min(width[row], width[line]) - 1
        sites = (model.reflect(x - 2, 0, right), x, model.reflect(x + 2, 0, right))
        values = [centered(row, site, line) for site in sites]
        return model.fuse([value[0] for value in values], [value[1] for value in values], frame_settings[row],
                          raised(row, x, line, right))

    expected = {}
    for line in range(4, len(rows)):
        d = line - 4
        if frames is not None and rows[d].frame.start not in frames:
            continue
        lo, hi = bounds(d, line)
        right = min(width[d], width[line]) - 1
        for x in range(right + 1):
            window = [[fused(model.reflect(d + i, lo, hi), model.reflect(x + j, 0, right))
                       for j in range(-2, 3)] for i in range(-2, 3)]
            code = model.color_code(frame_settings[d].bayer_phase, d - lo, x)
            rgb = model.demosaic(window, code, n_green)
            sof = int(x == 0 and rows[d].frame.first_row == d)
            expected[rows[line].start + x + model.LATENCY] = (1, sof, int(x == right)) + rgb
    return expected


@pytest.mark.parametrize("name,n_green", [("gaps", 5), ("width_change", 3), ("stop", 9), ("frames", 5)])
def test_model_matches_row_evaluation(name, n_green):
    run = generator.BUILDERS[name]()
    parse = model.parse_input(run.cycles)
    frame_settings = generator.RingSchedule(run.ops).frame_settings(parse)
    outputs = model.DmsModel(n_green).run(run.cycles, frame_settings)
    reference = frame_reference(run.cycles, lambda frame: frame_settings[frame.start], n_green)
    assert len(reference) > 300
    for t, output in enumerate(outputs):
        if output.valid:
            assert output.known
            assert (output.valid, output.sof, output.eol, output.r, output.g, output.b) == reference[t], t
        else:
            assert t not in reference and output == (model.UNCHECKED if t == 0 else model.IDLE)


# directed frames of the row flag

@lru_cache(maxsize=None)
def directed_run(name):
    run = generator.BUILDERS[name]()
    frame_settings = generator.RingSchedule(run.ops).frame_settings(model.parse_input(run.cycles))
    outputs = model.DmsModel(generator.N_GREEN).run(run.cycles, frame_settings)
    return run, frame_settings, outputs


@lru_cache(maxsize=None)
def directed_reference(name, index, flag=RowFlag()):
    run, frame_settings, _ = directed_run(name)
    return frame_reference(run.cycles, lambda frame: frame_settings[frame.start], generator.N_GREEN, flag,
                           {run.directed[index]})


@pytest.mark.parametrize("name,frames", [("gaps", 3), ("frames", 2), ("extremes", 2)])
def test_model_matches_row_evaluation_in_directed_frames(name, frames):
    run, _, outputs = directed_run(name)
    assert len(run.directed) == frames
    for index in range(frames):
        reference = directed_reference(name, index)
        assert len(reference) >= 32
        for t, want in reference.items():
            output = outputs[t]
            assert output.known and (output.valid, output.sof, output.eol, output.r, output.g, output.b) == want, t


NEAR_MISSES = {
    "old rule": RowFlag(enabled=False),
    "row c-2 left out": RowFlag(offsets=(0, 2)),
    "row c left out": RowFlag(offsets=(-2, 2)),
    "row c+2 left out": RowFlag(offsets=(-2, 0)),
    "above the level only": RowFlag(strict=True),
    "from one below the level": RowFlag(margin=1),
    "rows not mirrored": RowFlag(mirrored=False),
    "mirrored neighbour sites": RowFlag(neighbours=True),
    "bank of the incoming row": RowFlag(bank="incoming"),
    "bank of the row two above": RowFlag(bank="above"),
}

CAUGHT = [
    ("gaps", 0, ("old rule", "row c-2 left out", "row c left out", "row c+2 left out", "above the level only",
                 "from one below the level", "rows not mirrored", "mirrored neighbour sites")),
    ("gaps", 1, ("old rule", "above the level only", "from one below the level", "rows not mirrored")),
    ("gaps", 2, ("old rule", "mirrored neighbour sites")),
    ("frames", 0, ("old rule", "bank of the incoming row")),
    ("frames", 1, ("old rule", "bank of the row two above")),
    ("extremes", 0, ("from one below the level",)),
]


@pytest.mark.parametrize("name,index,miss", [
    pytest.param(name, index, miss, id=f"{name}-{index}-{miss}")
    for name, index, misses in CAUGHT for miss in misses])
def test_directed_frame_catches(name, index, miss):
    assert directed_reference(name, index, NEAR_MISSES[miss]) != directed_reference(name, index)


def test_levels_0_and_2047_keep_the_old_weights():
    for index in (0, 1):
        assert directed_reference("extremes", index, RowFlag(enabled=False)) == directed_reference("extremes", index)


# settings from the ring

def ring_case(update_to_frame):
    """One operation 1, and frames whose first clusters lie the given numbers of cycles after its update."""
    run = generator.new_run("probe", 0)
    new = settings(black_level=10, bayer_phase=2)
    update = run.update_near(2100, new)
    starts = sorted(update + offset for offset in update_to_frame)
    run.idle_until(model.ACCEPT_DELAY + generator.RESET_CYCLES)
    for start in starts:
        run.idle_until(start)
        run.frame(generator.Scene(random.Random(1)), 4, rows=8)
    frame_settings = generator.RingSchedule(run.ops).frame_settings(model.parse_input(run.cycles))
    return [frame_settings[start] for start in starts], new


def test_update_applies_only_with_512_cycles_to_spare():
    seen, new = ring_case([-1800, -40, 0, 100, 460, 500, 540, 700])
    default = model.DEFAULT_SETTINGS
    assert seen == [default, default, None, None, None, None, new, new]


def ring_reset_behind_update(delay):
    run = generator.new_run("probe", 0)
    update = run.update_near(2100, settings(black_level=3))
    run.ring_at_edge(generator.OP_RING_RESET, generator.RingSchedule(run.ops).updates[-1].edge + delay)
    run.idle_until(update + 700)
    start = run.frame(generator.Scene(random.Random(1)), 4)
    return generator.RingSchedule(run.ops).frame_settings(model.parse_input(run.cycles))[start]


@pytest.mark.parametrize("delay", [1, 2])
def test_ring_reset_up_to_two_edges_behind_an_update_cancels_it(delay):
    assert ring_reset_behind_update(delay) == model.DEFAULT_SETTINGS


@pytest.mark.parametrize("delay", [3, 4, 7])
def test_later_ring_reset_behind_an_update_leaves_it_open(delay):
    assert ring_reset_behind_update(delay) is None


def test_nibble_op_shifts_four_bits_and_updates():
    run = generator.new_run("probe", 0)
    first = (1 << 170) | (0xABC << 3) | 0x5
    run.ring(generator.OP_SHIFT_UPDATE, 200, value=first)
    run.ring(generator.OP_NIBBLE_UPDATE, 200, value=0x9)
    schedule = generator.RingSchedule(run.ops)
    one, five = schedule.ops[1:]
    assert five.start_edge == one.end_edge and five.end_edge == one.end_edge + 5
    assert [update.edge for update in schedule.updates] == [one.end_edge - 1, five.end_edge - 1]
    assert [update.value for update in schedule.updates] == [first, (first >> 4) | (0x9 << 167)]


def reset_behind_second_update(offset, length=1):
    """An operation 1 and an operation 5 behind it, then a core reset offset cycles after the second update."""
    run = generator.new_run("probe", 0)
    target = settings(black_level=21, exposure_ratio=90, bayer_phase=3)
    first = ((target.pack() << 4) | 0xD) & generator.RING_MASK
    run.ring(generator.OP_SHIFT_UPDATE, 200, value=first)
    run.ring(generator.OP_NIBBLE_UPDATE, 200, value=target.pack() >> 167)
    second = generator.RingSchedule(run.ops).updates[-1]
    run.idle_until(generator.cycle_of_ns(second.time) + offset)
    run.reset(length)
    run.idle(model.ACCEPT_DELAY)
    start = run.frame(generator.Scene(random.Random(1)), 8)
    return generator.RingSchedule(run.ops).frame_settings(model.parse_input(run.cycles))[start], target


@pytest.mark.parametrize("offset,length", [(15, 1), (40, 2), (90, 40), (170, 3)])
def test_first_frame_after_a_core_reset_takes_the_newest_update(offset, length):
    seen, target = reset_behind_second_update(offset, length)
    assert seen == target


def test_core_reset_within_the_slack_of_an_update_leaves_the_frame_open():
    seen, _ = reset_behind_second_update(3)
    assert seen is None


def test_core_reset_fetches_the_holding_registers():
    run = generator.new_run("probe", 0)
    new = settings(exposure_ratio=9)
    update = run.update_near(2100, new)
    run.idle_until(update + 20)
    run.reset(1000)
    run.idle(model.ACCEPT_DELAY)
    start = run.frame(generator.Scene(random.Random(1)), 4)
    assert generator.RingSchedule(run.ops).frame_settings(model.parse_input(run.cycles))[start] == new


def test_ring_words():
    op = generator.RingOp(1, 0x1234, (1 << 170) | 5)
    assert op.word() == (0x1234 << 176) | (1 << 172) | (1 << 170) | 5
    assert generator.RingOp.from_word(op.word()) == generator.RingOp(1, 0x1234, (1 << 170) | 5)


# committed cases of each speed grade, at its design's core period

@pytest.mark.parametrize("design", ["design.json", "design_1200.json", "design_w.json"])
def test_committed_cases_are_current(tmp_path, design):
    with open(os.path.join(ROOT, design)) as handle:
        config = json.load(handle)
    period = config["clocks"][0]["period_ns"]
    tests = [entry.split("=", 1)[1] for entry in config["bench"]["plusargs"]]
    assert sorted(os.path.basename(test) for test in tests) == sorted(generator.RUNS)
    for test in tests:
        name = os.path.basename(test)
        generator.write_case(generator.build(name, period=period), str(tmp_path))
        for filename in ("stimulus.hex", "expected.hex", "ring.hex", "run.txt"):
            fresh = tmp_path / name / filename
            committed = os.path.join(generator.CASES, test, filename)
            assert os.path.exists(committed), f"{committed} missing, run make cases"
            assert filecmp.cmp(fresh, committed, shallow=False), f"{committed} is stale, run make cases"


# the derivative's own runs, at its design's core period

def test_committed_wide_cases_are_current(tmp_path):
    with open(os.path.join(ROOT, "design_w.json")) as handle:
        period = json.load(handle)["clocks"][0]["period_ns"]
    for name in generator.WIDE_RUNS:
        generator.write_case(generator.build(name, period=period), str(tmp_path))
        for filename in ("stimulus.hex", "expected.hex", "ring.hex", "run.txt"):
            fresh = tmp_path / name / filename
            committed = os.path.join(generator.CASES, name, filename)
            assert os.path.exists(committed), f"{committed} missing, run make cases"
            assert filecmp.cmp(fresh, committed, shallow=False), f"{committed} is stale, run make cases"


def test_derivative_configuration_runs_the_wide_cases_on_its_own_bench():
    import tomllib
    with open(os.path.join(ROOT, "signoff", "dms_w.toml"), "rb") as handle:
        benches = tomllib.load(handle).get("extra_bench", [])
    with open(os.path.join(ROOT, "design_w.json")) as handle:
        bench = json.load(handle)["bench"]
    assert len(benches) == 1
    assert benches[0]["top"] == bench["top"] and benches[0]["files"] == bench["files"]
    tests = [entry.split("=", 1)[1] for entry in benches[0]["plusargs"]]
    assert sorted(tests) == sorted(generator.WIDE_RUNS)


@lru_cache(maxsize=None)
def wide_lines(name):
    """Width, idle cycles behind and frame start of every processed line of a derivative case."""
    words = model.read_hex(os.path.join(generator.CASES, name, "stimulus.hex"))
    cycles = [model.PortCycle.from_word(word) for word in words]
    parse = model.parse_input(cycles)
    rows = [line for line in parse.lines if line.row is not None]
    assert all(not line.dropped for line in parse.lines)
    lines = []
    for line, following in zip(rows, rows[1:] + [None]):
        gap = None if following is None else following.start - line.start - line.width
        lines.append((line.width, gap, line.frame.first_row == line.row))
    return tuple(lines)


def test_wide_long_lines_pass_every_row_slot_twice_with_no_idle_cycle():
    lines = wide_lines("wide_long_lines")
    assert len(lines) >= 12 and all(width == 3840 for width, _, _ in lines)
    assert all(gap == 0 for _, gap, _ in lines[:-1])
    starts = [k for k, (_, _, first) in enumerate(lines) if first]
    assert max(later - earlier for earlier, later in zip(starts, starts[1:])) >= 8


def test_wide_gaps_take_every_order_of_0_to_3_idle_cycles():
    lines = wide_lines("wide_gaps")
    assert all(width == 12 for width, _, _ in lines)
    gaps = [gap for _, gap, _ in lines[:-1]]
    assert all(gaps.count(gap) >= 8 for gap in range(4))
    windows = lambda size: {tuple(gaps[k:k + size]) for k in range(len(gaps) - size + 1)}
    assert set(itertools.permutations(range(4))) <= windows(4)
    assert set(itertools.product(range(4), repeat=2)) <= windows(2)


def test_wide_short_lines_take_4_to_7_sites_with_gaps_of_0_and_1():
    lines = wide_lines("wide_short_lines")
    pairs = {(width, gap) for width, gap, _ in lines[:-1]}
    assert pairs == {(width, gap) for width in range(4, 8) for gap in (0, 1)}


def test_wide_odd_lines_end_one_site_into_a_fused_word():
    lines = wide_lines("wide_odd_lines")
    widths = {width for width, _, _ in lines}
    assert all(width % 16 == 1 and width > 16 for width in widths)
    assert {0, 1, 2} <= {(width - 17) // 16 for width in widths} and max(widths) > 16 * 50
    pairs = {(width, gap) for width, gap, _ in lines[:-1]}
    assert pairs >= {(width, gap) for width in widths for gap in (0, 1)}


# the power runs, which only the power harness runs, with their windows

POWER_GRADES = [("", 0.8889, 0.115), ("dms_1200", 0.8333, 0.171)]


@pytest.mark.parametrize("folder, period, share", POWER_GRADES)
def test_committed_power_cases_are_current(tmp_path, folder, period, share):
    for name in generator.POWER_RUNS:
        generator.write_case(generator.build(name, period=period), str(tmp_path))
        for filename in ("stimulus.hex", "expected.hex", "ring.hex", "run.txt", "window.txt"):
            fresh = tmp_path / name / filename
            committed = os.path.join(generator.CASES, folder, name, filename)
            assert os.path.exists(committed), f"{committed} missing, run make cases"
            assert filecmp.cmp(fresh, committed, shallow=False), f"{committed} is stale, run make cases"


def power_case(folder, name):
    path = os.path.join(generator.CASES, folder, name)
    words = model.read_hex(os.path.join(path, "stimulus.hex"))
    with open(os.path.join(path, "window.txt")) as handle:
        window = dict(line.split() for line in handle if not line.startswith("//"))
    return [model.PortCycle.from_word(word) for word in words], int(window["first"]), int(window["last"])


@pytest.mark.parametrize("folder, period, share", POWER_GRADES)
def test_usecase_window_holds_whole_frames_with_the_blanking_of_4k120(folder, period, share):
    cycles, first, last = power_case(folder, "usecase")
    assert last == len(cycles) - 1
    window = cycles[first:last + 1]
    assert window[0].valid and window[0].sof
    starts = [k for k, cycle in enumerate(window) if cycle.valid and cycle.sof]
    assert len(starts) == generator.USECASE_FRAMES
    frame = generator.USECASE_ROWS * generator.USECASE_WIDTH
    assert sum(cycle.valid for cycle in window) == generator.USECASE_FRAMES * frame
    blank = 1 - generator.USECASE_FRAMES * frame / len(window)
    assert abs(blank - share) < 0.0005
    lines = generator.USECASE_ROWS * generator.USECASE_RASTER_LINES // generator.USECASE_ACTIVE_LINES
    line_period = round(1e9 / period, -6) / generator.USECASE_RATE_HZ / generator.USECASE_RASTER_LINES
    assert abs(len(window) / generator.USECASE_FRAMES - lines * line_period) < 1
    parse = model.parse_input(cycles)
    assert [frame.start for frame in parse.frames] == [first + start for start in starts]


@pytest.mark.parametrize("folder, period, share", POWER_GRADES)
def test_idle_window_follows_the_last_cluster_and_the_last_ring_operation(folder, period, share):
    cycles, first, last = power_case(folder, "idle")
    assert last == len(cycles) - 1 and last - first + 1 >= 1000
    last_cluster = max(k for k, cycle in enumerate(cycles) if cycle.valid)
    assert first - last_cluster > generator.IDLE_MARGIN - 1
    assert all(cycle.rst_n and not cycle.valid for cycle in cycles[last_cluster + 1:])
    ops = generator.RingSchedule.from_file(os.path.join(generator.CASES, folder, "idle", "ring.hex")).ops
    generator.period_ns = period
    try:
        assert generator.ring_end_cycle(type("Run", (), {"ops": ops})()) < first
    finally:
        generator.period_ns = generator.CLK_NS


def test_workload_case_is_shared_by_both_grades():
    assert "workload" in generator.SHARED_RUNS
    designs = []
    for design in ("design.json", "design_1200.json"):
        with open(os.path.join(ROOT, design)) as handle:
            designs.append(json.load(handle)["bench"]["plusargs"])
    for name in generator.SHARED_RUNS:
        for plusargs in designs:
            assert f"+test={name}" in plusargs
        for filename in ("stimulus.hex", "expected.hex", "ring.hex", "run.txt"):
            shared = os.path.join(generator.CASES, name, filename)
            grade = os.path.join(generator.CASES, "dms_1200", name, filename)
            assert filecmp.cmp(shared, grade, shallow=False), f"{grade} differs from {shared}"

        # the ring operations take the same edges at every grade's period
        generator.period_ns = generator.layout_period(name, generator.CLK_NS)
        try:
            ops = generator.BUILDERS[name]().ops
            edges = set()
            for period in generator.GRADE_PERIODS_NS:
                generator.period_ns = period
                edges.add(tuple(op.start_edge for op in generator.RingSchedule(ops).ops))
        finally:
            generator.period_ns = generator.CLK_NS
        assert len(edges) == 1


@pytest.mark.parametrize("top", ["dms.sv", "dms_w.sv"])
def test_cases_follow_the_top_parameter(top):
    with open(os.path.join(os.path.dirname(generator.CASES), "..", "rtl", top)) as handle:
        default = re.search(r"parameter int N_GREEN = (\d+)", handle.read())
    assert default and int(default.group(1)) == generator.N_GREEN


def test_model_command_takes_the_grade_period(capsys):
    folder = os.path.join(ROOT, "tests", "cases", "dms_1200", "ring")
    files = [os.path.join(folder, name) for name in ("stimulus.hex", "ring.hex", "expected.hex")]
    assert model.main([files[0], "--ring", files[1], "--period-ns", "0.8333", "--compare", files[2]]) == 0
    assert "0 mismatching cycles" in capsys.readouterr().out
    assert model.main([files[0], "--ring", files[1], "--compare", files[2]]) != 0
    assert "0 mismatching cycles" not in capsys.readouterr().out

diff -ruN a/rtl/dms.sv b/rtl/dms.sv
--- a/rtl/dms.sv
+++ b/rtl/dms.sv
@@ -198,6 +198,7 @@
     logic [1:0]  center_left_distance;
     logic        center_span_last;
     logic        center_tag;
+    logic        center_row_saturated;
 
     dms_vresample u_vresample (
         .clk(clk),
@@ -208,12 +209,15 @@
         .left_distance(raw_left_distance),
         .span_last(raw_span_last),
         .tag(raw_tag),
+        .saturation_level0(settings0[28:18]),
+        .saturation_level1(settings1[28:18]),
         .long_center(long_center),
         .short_center(short_center),
         .active_out(center_active),
         .left_distance_out(center_left_distance),
         .span_last_out(center_span_last),
-        .tag_out(center_tag)
+        .tag_out(center_tag),
+        .row_saturated_out(center_row_saturated)
     );
 
     logic [7:0]  weight;
@@ -234,6 +238,7 @@
         .left_distance(center_left_distance),
         .span_last(center_span_last),
         .tag(center_tag),
+        .row_saturated(center_row_saturated),
         .weight(weight),
         .long_sample(long_sample),
         .short_scaled(short_scaled),
diff -ruN a/rtl/dms_motion.sv b/rtl/dms_motion.sv
--- a/rtl/dms_motion.sv
+++ b/rtl/dms_motion.sv
@@ -10,6 +10,7 @@
     input  logic [1:0]   left_distance,
     input  logic         span_last,
     input  logic         tag,
+    input  logic         row_saturated,
     output logic [7:0]   weight,
     output logic [10:0]  long_sample,
     output logic [15:0]  short_scaled,
@@ -115,6 +116,19 @@
         s13_short_scaled_west2 <= s13_short_scaled_west1;
     end
 
+    // row saturation flag of the center site x, which is never mirrored
+    logic s12_row_saturated;
+    logic s13_row_saturated;
+    logic s14_row_saturated;
+    logic s15_row_saturated;
+
+    always_ff @(posedge gated_clk) begin
+        s12_row_saturated <= row_saturated;
+        s13_row_saturated <= s12_row_saturated;
+        s14_row_saturated <= s13_row_saturated;
+        s15_row_saturated <= s14_row_saturated;
+    end
+
     // mirror offsets of the sites x-2 and x+2
     logic [1:0] east_distance;
     logic       left_one;
@@ -251,7 +265,7 @@
         s16_entry_low <= entry_low;
         s16_entry_high <= entry_high;
         s16_fraction <= motion[3:0];
-        s16_saturated <= s15_long >= saturation_level;
+        s16_saturated <= (s15_long >= saturation_level) | s15_row_saturated;
         s16_long <= s15_long;
         s16_short_scaled <= s15_short_scaled;
     end
diff -ruN a/rtl/dms_vresample.sv b/rtl/dms_vresample.sv
--- a/rtl/dms_vresample.sv
+++ b/rtl/dms_vresample.sv
@@ -7,12 +7,15 @@
     input  logic [1:0]  left_distance,
     input  logic        span_last,
     input  logic        tag,
+    input  logic [10:0] saturation_level0,
+    input  logic [10:0] saturation_level1,
     output logic [10:0] long_center,
     output logic [10:0] short_center,
     output logic        active_out,
     output logic [1:0]  left_distance_out,
     output logic        span_last_out,
-    output logic        tag_out
+    output logic        tag_out,
+    output logic        row_saturated_out
 );
 
     // controls, never gated
@@ -80,6 +83,23 @@
         s10_short_middle <= {3'd0, short_current} + {1'b0, short_current, 2'd0};
     end
 
+    // saturation of each row, against its own frame's level
+    // Each row's compare is registered at s10 and the three are ORed at s11,
+    // so that the compares reach the metal-only change's spare cells within
+    // the period.
+    logic [10:0] saturation_level;
+    logic [2:0]  s10_row_saturated;
+    logic        s11_row_saturated;
+
+    assign saturation_level = tag ? saturation_level1 : saturation_level0;
+
+    always_ff @(posedge gated_clk) begin
+        s10_row_saturated[0] <= long_previous >= saturation_level;
+        s10_row_saturated[1] <= long_current >= saturation_level;
+        s10_row_saturated[2] <= long_next >= saturation_level;
+        s11_row_saturated <= |s10_row_saturated;
+    end
+
     // sums and rounding
     // Eight times an 11-bit sample plus the rounding fits 14 bits, so the
     // sums are taken at that width.
@@ -102,5 +122,6 @@
     assign left_distance_out = s11_left_distance;
     assign span_last_out = s11_span_last;
     assign tag_out = s11_tag;
+    assign row_saturated_out = s11_row_saturated;
 
 endmodule
diff --git a/model/dms_model.py b/model/dms_model.py
index 84efd19..c96921b 100644
--- a/model/dms_model.py
+++ b/model/dms_model.py
@@ -111,7 +111,13 @@ def scale_short(short: int, exposure_ratio: int) -> int:
     return (short * exposure_ratio + 4) >> 3
 
 
-def motion_weight(longs: Sequence[int], shorts: Sequence[int], settings: Settings) -> int:
+def rows_saturated(row_longs: Sequence[int], levels: Sequence[int]) -> bool:
+    """Whether any binned long of rows c-2, c and c+2 at the center site reaches its own frame's level."""
+    return any(long >= level for long, level in zip(row_longs, levels))
+
+
+def motion_weight(longs: Sequence[int], shorts: Sequence[int], settings: Settings,
+                  row_saturated: bool = False) -> int:
     """Weight w of the long sample, from sites x-2, x and x+2 of center row c."""
     scaled = [scale_short(short, settings.exposure_ratio) for short in shorts]
     difference = sum(abs(long - scaled_short) for long, scaled_short in zip(longs, scaled))
@@ -119,7 +125,7 @@ def motion_weight(longs: Sequence[int], shorts: Sequence[int], settings: Setting
     i, f = q >> 4, q & 15
     table = settings.motion_table
     weight = (table[i] * (16 - f) + table[i + 1] * f + 8) >> 4
-    if longs[1] >= settings.saturation_level:
+    if longs[1] >= settings.saturation_level or row_saturated:
         weight = 0
     return weight
 
@@ -128,8 +134,8 @@ def blend(weight: int, long: int, scaled_short: int) -> int:
     return (weight * long + (256 - weight) * scaled_short + 128) >> 8
 
 
-def fuse(longs: Sequence[int], shorts: Sequence[int], settings: Settings) -> int:
-    weight = motion_weight(longs, shorts, settings)
+def fuse(longs: Sequence[int], shorts: Sequence[int], settings: Settings, row_saturated: bool = False) -> int:
+    weight = motion_weight(longs, shorts, settings, row_saturated)
     return blend(weight, longs[1], scale_short(shorts[1], settings.exposure_ratio))
 
 
@@ -406,7 +412,9 @@ class DmsModel:
             if c >= 0:
                 settings_c = frame_settings[id(rows[c].frame)]
                 lo, hi = span(c, g)
-                sources = [g - reflect(c + k, lo, hi) for k in (-2, 0, 2)]
+                mirrored = [reflect(c + k, lo, hi) for k in (-2, 0, 2)]
+                sources = [g - r for r in mirrored]
+                row_settings = [frame_settings[id(rows[r].frame)] for r in mirrored]
                 planes = []
                 for source in sources:
                     if source == 0:
@@ -429,14 +437,17 @@ class DmsModel:
                     short_c[x] = resample_short(above[1], center[1], below[1])
 
                 right = min(rows[c].width, width) - 1
-                if settings_c is not None:
+                if settings_c is not None and None not in row_settings:
+                    levels = [bank.saturation_level for bank in row_settings]
                     for x in range(right + 1):
                         sites = (reflect(x - 2, 0, right), x, reflect(x + 2, 0, right))
                         longs = [long_c[s] for s in sites]
                         shorts = [short_c[s] for s in sites]
                         if None in longs or None in shorts:
                             continue
-                        fused_row[x] = fuse(longs, shorts, settings_c)
+                        # the row flag is taken at the center site only, never at a mirrored one
+                        saturated = rows_saturated([plane[x][0] for plane in planes], levels)
+                        fused_row[x] = fuse(longs, shorts, settings_c, saturated)
 
             # pass 2
             d = g - 4
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 5f8331e..ddfeec6 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -355,6 +355,27 @@ class Scene:
         return pack_cluster(*(min(max(int(v), 0), 1023) for v in long + short))
 
 
+class DirectedScene:
+    """Clusters of chosen binned sums, flat except for the long sums named by (row, column)."""
+
+    def __init__(self, black: int, longs: Dict[Tuple[int, int], int], long: int = 1000, short: int = 110):
+        self.black = black
+        self.longs = longs
+        self.long = long
+        self.short = short
+
+    def row(self, y: int, width: int) -> List[int]:
+        return [self.cluster(self.longs.get((y, x), self.long)) for x in range(width)]
+
+    def cluster(self, long: int) -> int:
+        short = self.short
+        values = (long // 2, long - long // 2, short // 2, short - short // 2)
+        values = [self.black + value for value in values]
+        if max(values) > 1023:
+            raise ValueError(f"binned sum {long} does not fit above black level {self.black}")
+        return pack_cluster(*values)
+
+
 # run builder
 
 UNSET = object()
@@ -367,6 +388,7 @@ class Run:
     ops: List[RingOp] = field(default_factory=list)
     expect: Dict[int, Optional[Settings]] = field(default_factory=dict)
     rng: random.Random = None
+    directed: List[int] = field(default_factory=list)
 
     @property
     def now(self) -> int:
@@ -433,6 +455,12 @@ class Run:
         edge = math.floor((edge_ns(cycle) - RING_FIRST_NS) / RING_NS)
         return self.update_from_edge(edge - OP_LENGTH[OP_SHIFT_UPDATE] + 1, settings)
 
+    def directed_frames(self, frames, settings: Sequence[Settings], gaps: Sequence[Sequence[int]] = ((0,),)):
+        """Drives frames of DirectedScene clusters, each given as (width, long sums)."""
+        for k, ((width, longs), chosen) in enumerate(zip(frames, settings)):
+            scene = DirectedScene(chosen.black_level, longs)
+            self.directed.append(self.frame(scene, width, gaps=gaps[k % len(gaps)], expect=chosen))
+
     def finish(self):
         self.idle(TAIL_CYCLES)
 
@@ -483,6 +511,21 @@ def run_workload() -> Run:
     return run
 
 
+# Long sums of the row flag frames over a flat 1,000, at the reset values (black level 64,
+# saturation level 1,900). Each sum lies in one row of one column, so it raises the flag of
+# the center rows c that read it as row c-2, c or c+2 and leaves Lc below the level.
+ROW_FLAG_FRAMES = (
+    # one row alone, the level and one below it, line start and end, rows below read by the next frame
+    (16, {(2, 0): 1918, (5, 2): 1918, (3, 15): 1918, (4, 13): 1918, (3, 6): 1900, (3, 8): 1899,
+          (6, 9): 1918, (7, 9): 1918}),
+    # rows above read by the previous frame, the level and one below it in the top row
+    (16, {(0, 11): 1918, (1, 11): 1918, (0, 3): 1900, (0, 5): 1899, (2, 1): 1918}),
+    # the narrowest line, whose mirrored neighbours of sites 0 and 3 are sites 2 and 1
+    (4, {(2, 2): 1918, (5, 1): 1918}),
+)
+ROW_FLAG_GAPS = ((0, 1, 2, 3), (3, 0), (1, 2))
+
+
 def run_gaps() -> Run:
     run = new_run("gaps", 2)
     run.idle_until(RESET_CYCLES + ACCEPT_DELAY)
@@ -493,6 +536,7 @@ def run_gaps() -> Run:
         scene = Scene(run.rng)
         run.frame(scene, width, gaps=gaps, expect=DEFAULT_SETTINGS)
         run.idle(after)
+    run.directed_frames(ROW_FLAG_FRAMES, [DEFAULT_SETTINGS] * len(ROW_FLAG_FRAMES), ROW_FLAG_GAPS)
     run.frame(Scene(run.rng), 8, rows=4, gaps=(1,))
     run.finish()
     return run
@@ -517,16 +561,30 @@ def frame_updates(run: Run, updates: Sequence[Settings]) -> Tuple[int, List[int]
     return start, [run.update_near(start + 1100 + k * spacing, settings) for k, settings in enumerate(updates)]
 
 
+# Two frames back to back whose levels differ, with long sums between the two levels in the
+# last rows of the first frame and the first rows of the second, and one above both. The second
+# frame's update lands inside the first, which therefore spans 2,048 cycles like those before it.
+BANK_SETTINGS = (
+    Settings(black_level=64, saturation_level=1600),
+    Settings(black_level=32, saturation_level=1800),
+)
+BANK_FRAMES = (
+    (256, {(6, 4): 1650, (7, 6): 1650}),
+    (16, {(0, 8): 1650, (1, 10): 1650, (0, 12): 1850}),
+)
+
+
 def run_frames() -> Run:
     run = new_run("frames", 3)
     width = 256
     frame_cycles = 8 * width
-    start, updates = frame_updates(run, FRAME_SETTINGS)
+    start, updates = frame_updates(run, FRAME_SETTINGS + BANK_SETTINGS)
     run.idle_until(start)
     expected = (DEFAULT_SETTINGS,) + FRAME_SETTINGS
     for k, settings in enumerate(expected):
         scene = Scene(run.rng, black=settings.black_level, ratio=settings.exposure_ratio / 8)
         run.frame(scene, width, expect=settings)
+    run.directed_frames(BANK_FRAMES, BANK_SETTINGS)
     run.frame(Scene(run.rng, black=FRAME_SETTINGS[-1].black_level), width, rows=4)
     run.finish()
     for k, update in enumerate(updates):
@@ -548,16 +606,29 @@ EXTREME_SETTINGS = (
 )
 
 
+# The largest long sum is 2,046, so at level 2,047 no row raises the flag, and at level 0
+# every row does.
+LEVEL_SETTINGS = (
+    Settings(black_level=0, saturation_level=2047),
+    Settings(black_level=0, saturation_level=0),
+)
+LEVEL_FRAMES = (
+    (256, {(2, 4): 2046, (5, 6): 2046, **{(y, 8): 2046 for y in range(8)}}),
+    (16, {(y, 4): 0 for y in range(8)}),
+)
+
+
 def run_extremes() -> Run:
     run = new_run("extremes", 4)
     width = 256
     frame_cycles = 8 * width
-    start, updates = frame_updates(run, EXTREME_SETTINGS)
+    start, updates = frame_updates(run, EXTREME_SETTINGS + LEVEL_SETTINGS)
     run.idle_until(start)
     expected = (DEFAULT_SETTINGS,) + EXTREME_SETTINGS
     for k, settings in enumerate(expected):
         scene = Scene(run.rng, kind="extreme", black=settings.black_level)
         run.frame(scene, width, expect=settings)
+    run.directed_frames(LEVEL_FRAMES, LEVEL_SETTINGS)
     run.frame(Scene(run.rng, kind="random"), width, rows=4)
     run.finish()
     for k, update in enumerate(updates):
diff --git a/tests/test_model.py b/tests/test_model.py
index 8440477..13e3f58 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -4,7 +4,9 @@ import os
 import re
 import random
 import sys
+from dataclasses import dataclass
 from functools import lru_cache
+from typing import Tuple
 
 import pytest
 
@@ -94,6 +96,40 @@ def test_saturation_forces_zero_weight():
     assert model.motion_weight((0, 2046, 0), (0, 0, 0), chosen) == 255
 
 
+def test_row_flag_from_each_row_alone():
+    # L[c-2] = 1918 with L[c] = L[c+2] = 1000 gives Lc = 1115, below the level of 1900
+    chosen = settings(motion_table=(255,) * 17)
+    levels = (1900,) * 3
+    assert model.resample_long(1918, 1000, 1000) == 1115
+    assert model.motion_weight((1115,) * 3, (0,) * 3, chosen) == 255
+    for rows in ((1918, 1000, 1000), (1000, 1918, 1000), (1000, 1000, 1918)):
+        center = model.resample_long(*rows)
+        assert center < 1900
+        assert model.rows_saturated(rows, levels)
+        assert model.motion_weight((center,) * 3, (0,) * 3, chosen, model.rows_saturated(rows, levels)) == 0
+    assert not model.rows_saturated((1000,) * 3, levels)
+
+
+def test_row_flag_at_the_level():
+    assert model.rows_saturated((1000, 1000, 1900), (1900,) * 3)
+    assert not model.rows_saturated((1899,) * 3, (1900,) * 3)
+    # a binned long sum is at most 2046, so level 2047 never raises the flag and level 0 always does
+    assert model.rows_saturated((0,) * 3, (0,) * 3)
+    assert not model.rows_saturated((2046,) * 3, (2047,) * 3)
+
+
+def test_row_flag_takes_each_row_own_level():
+    assert not model.rows_saturated((1650, 1000, 1000), (1800, 1600, 1600))
+    assert model.rows_saturated((1000, 1000, 1650), (1800, 1800, 1600))
+
+
+def test_row_flag_adds_to_the_center_compare():
+    chosen = settings(saturation_level=1000, motion_table=(255,) * 17)
+    assert model.motion_weight((0, 1000, 0), (0, 0, 0), chosen, False) == 0
+    assert model.motion_weight((0, 999, 0), (0, 0, 0), chosen, True) == 0
+    assert model.fuse((0, 999, 0), (0, 90, 0), chosen, True) == model.scale_short(90, 64)
+
+
 def test_blend_rounds_half_up():
     assert model.blend(128, 3, 0) == 2
     assert model.blend(1, 128, 0) == 1
@@ -369,7 +405,19 @@ def test_unknown_settings_mark_pixels_unknown():
 
 # model against the formulas row by row
 
-def frame_reference(cycles, settings_of_frame, n_green=5):
+@dataclass(frozen=True)
+class RowFlag:
+    """The row flag as the formulas give it, and through its fields the near misses of it."""
+    enabled: bool = True
+    offsets: Tuple[int, ...] = (-2, 0, 2)
+    mirrored: bool = True
+    strict: bool = False
+    margin: int = 0
+    bank: str = "own"
+    neighbours: bool = False
+
+
+def frame_reference(cycles, settings_of_frame, n_green=5, flag=RowFlag(), frames=None):
     parse = model.parse_input(cycles)
     assert len(parse.epochs) == 1
     rows = parse.epochs[0].rows
@@ -391,17 +439,37 @@ def frame_reference(cycles, settings_of_frame, n_green=5):
         return (model.resample_long(above[0], center[0], below[0]),
                 model.resample_short(above[1], center[1], below[1]))
 
+    def raised(row, x, line, right):
+        if not flag.enabled:
+            return False
+        lo, hi = bounds(row, line) if flag.mirrored else (0, line)
+        sites = (model.reflect(x - 2, 0, right), x, model.reflect(x + 2, 0, right)) if flag.neighbours else (x,)
+        for site in sites:
+            for k in flag.offsets:
+                source = model.reflect(row + k, lo, hi)
+                if site >= width[source]:
+                    continue
+                bank = {"own": source, "incoming": line, "above": max(row - 2, 0)}[flag.bank]
+                level = frame_settings[bank].saturation_level - flag.margin
+                long = binned(source, site)[0]
+                if long > level if flag.strict else long >= level:
+                    return True
+        return False
+
     @lru_cache(maxsize=None)
     def fused(row, x):
         line = row + 2
         right = min(width[row], width[line]) - 1
         sites = (model.reflect(x - 2, 0, right), x, model.reflect(x + 2, 0, right))
         values = [centered(row, site, line) for site in sites]
-        return model.fuse([value[0] for value in values], [value[1] for value in values], frame_settings[row])
+        return model.fuse([value[0] for value in values], [value[1] for value in values], frame_settings[row],
+                          raised(row, x, line, right))
 
     expected = {}
     for line in range(4, len(rows)):
         d = line - 4
+        if frames is not None and rows[d].frame.start not in frames:
+            continue
         lo, hi = bounds(d, line)
         right = min(width[d], width[line]) - 1
         for x in range(right + 1):
@@ -430,6 +498,71 @@ def test_model_matches_row_evaluation(name, n_green):
             assert t not in reference and output == (model.UNCHECKED if t == 0 else model.IDLE)
 
 
+# directed frames of the row flag
+
+@lru_cache(maxsize=None)
+def directed_run(name):
+    run = generator.BUILDERS[name]()
+    frame_settings = generator.RingSchedule(run.ops).frame_settings(model.parse_input(run.cycles))
+    outputs = model.DmsModel(generator.N_GREEN).run(run.cycles, frame_settings)
+    return run, frame_settings, outputs
+
+
+@lru_cache(maxsize=None)
+def directed_reference(name, index, flag=RowFlag()):
+    run, frame_settings, _ = directed_run(name)
+    return frame_reference(run.cycles, lambda frame: frame_settings[frame.start], generator.N_GREEN, flag,
+                           {run.directed[index]})
+
+
+@pytest.mark.parametrize("name,frames", [("gaps", 3), ("frames", 2), ("extremes", 2)])
+def test_model_matches_row_evaluation_in_directed_frames(name, frames):
+    run, _, outputs = directed_run(name)
+    assert len(run.directed) == frames
+    for index in range(frames):
+        reference = directed_reference(name, index)
+        assert len(reference) >= 32
+        for t, want in reference.items():
+            output = outputs[t]
+            assert output.known and (output.valid, output.sof, output.eol, output.r, output.g, output.b) == want, t
+
+
+NEAR_MISSES = {
+    "old rule": RowFlag(enabled=False),
+    "row c-2 left out": RowFlag(offsets=(0, 2)),
+    "row c left out": RowFlag(offsets=(-2, 2)),
+    "row c+2 left out": RowFlag(offsets=(-2, 0)),
+    "above the level only": RowFlag(strict=True),
+    "from one below the level": RowFlag(margin=1),
+    "rows not mirrored": RowFlag(mirrored=False),
+    "mirrored neighbour sites": RowFlag(neighbours=True),
+    "bank of the incoming row": RowFlag(bank="incoming"),
+    "bank of the row two above": RowFlag(bank="above"),
+}
+
+CAUGHT = [
+    ("gaps", 0, ("old rule", "row c-2 left out", "row c left out", "row c+2 left out", "above the level only",
+                 "from one below the level", "rows not mirrored", "mirrored neighbour sites")),
+    ("gaps", 1, ("old rule", "above the level only", "from one below the level", "rows not mirrored")),
+    ("gaps", 2, ("old rule", "mirrored neighbour sites")),
+    ("frames", 0, ("old rule", "bank of the incoming row")),
+    ("frames", 1, ("old rule", "bank of the row two above")),
+    ("extremes", 0, ("from one below the level",)),
+]
+
+
+@pytest.mark.parametrize("name,index,miss", [
+    pytest.param(name, index, miss, id=f"{name}-{index}-{miss}")
+    for name, index, misses in CAUGHT for miss in misses])
+def test_directed_frame_catches(name, index, miss):
+    assert directed_reference(name, index, NEAR_MISSES[miss]) != directed_reference(name, index)
+
+
+def test_levels_0_and_2047_keep_the_old_weights():
+    for index in (0, 1):
+        assert directed_reference("extremes", index, RowFlag(enabled=False)) == directed_reference("extremes", index)
+
+
 # settings from the ring
 
 def ring_case(update_to_frame):

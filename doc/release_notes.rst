Release notes
=============

Version 3.0
-----------

Landrail-DMS 3.0 is revision C, a full mask set of both speed grades that
brings the block's power down where the power split of release 2.0 showed it
goes. Each SRAM macro's clock now passes through its own clock gate, enabled
by the registered chip enable, so a macro sees a clock edge only in the
cycles of its own accesses and none in blanking or idle. A recovery stage
after routing lowers the drive of cells whose paths keep more than a guard
band of 5% of the period, and the clock tree's gates are one or two sizes
smaller. Top ``dms``, ``N_GREEN`` = 9, ports, pins and pin order, the frozen
outline, the macros' places, latency (31 cycles), throughput, settings map and
locked limits are release 2.0's, and the function at the ports equals release
2.0's on the same cases. The hand-off LEF keeps release 1.3's pins and outline
(``make check-lef-pins``), so revision C drops into the chip in place of
revision B with new masks and renewed views. Release 3.0 is commit 9221f40.

Both grades were built from a clean checkout of commit 9221f40 with ``make
signoff SIGNOFF_FLAGS=--record`` (``GRADE=dms_1200`` for the second), and
``signoff run --release`` followed on the same layouts. Their final DEFs are
byte for byte those of runs r68 and r69, the first builds of the same layout
code at commit 2f94031, and the hand-off GDS is streamed from them.

* ``dms``, run r74: SIGNOFF PASS with 28 checks passed, every own check
  passed, and ``--release`` SIGNOFF PASS with 29 checks passed (1,240 s).
* ``dms_1200``, run r75: SIGNOFF PASS with 28 checks passed, every own check
  passed, and ``--release`` SIGNOFF PASS with 29 checks passed (828 s).

=====================================  ======================  ==============  ==============  ===============
figure                                 limit                   dms, r74        dms_1200, r75   2.0, r52 / r53
=====================================  ======================  ==============  ==============  ===============
setup, func, SS with 5% OCV            no negative slack       +54.6 ps        +58.9 ps        +80.8 / +59.9
hold, func and shift, FF               10 ps kept for chip     +14.8 ps        +14.9 ps        +12.9 / +14.7
setup, shift, SS                       no negative slack       +667.6 ps       +601.2 ps       +683.8 / +629.1
static IR drop, VDD / VSS (estimate)   at most 3% per rail     1.67 / 1.80%    1.70 / 2.61%    2.09 / 2.06,
                                                                                               1.86 / 1.83%
power on the workload (estimate)       none                    75.6 mW         81.0 mW         77.3 / 82.4 mW
standard cells on the workload         plan: 5% less           19.82 mW        21.49 mW        20.60 / 21.90
clock network (estimate)               reported                12.1 mW         13.1 mW         12.4 / 13.3 mW
stage spread after routing             222.2 / 208.3 ps        101.7 ps        111.2 ps        130.3 / 107.7
hold into the SRAMs at FF              at least 10 ps          +27.3 ps        +30.2 ps        +27.4 / +28.8
SLVT share                             at most 28%             7.40%           5.31%           10.85 / 11.28%
placed cells, spares counted           at most 56,000          30,903          31,614          30,860 / 31,446
spare groups                           none set                71              71              63 / 76
clock mean insertion at SS             plan's aim 250 ps       253.4 ps        268.8 ps        264.9 / 263.7
largest clock spread in a region       plan's aim 25 ps        49.5 ps         40.0 ps         35.3 / 36.1
launch-late skew between units         plan's aim 25 ps        60.3 ps         44.6 ps         54.2 / 41.2
=====================================  ======================  ==============  ==============  ===============

Use case and idle power (estimates, the macros' views are typical only):

==================================  ===============  ===============  ===============  ===============
figure (mW)                         ``dms`` use      ``dms`` idle     ``dms_1200``     ``dms_1200``
                                    case                              use case         idle
==================================  ===============  ===============  ===============  ===============
total, with the macro constant      72.45 (76.74)    28.96 (59.48)    74.72 (80.61)    30.91 (63.41)
total that the views give           47.45 (51.74)    3.96 (34.48)     48.02 (53.91)    4.21 (36.71)
SRAM macros, their view             28.19 (31.68)    1.29 (31.55)     28.19 (33.70)    1.29 (33.57)
standard cells                      19.25 (20.06)    2.68 (2.92)      19.82 (20.21)    2.92 (3.14)
standard-cell leakage at SS 100 C   0.40 (0.47)      0.40 (0.47)      0.39 (0.48)      0.39 (0.48)
==================================  ===============  ===============  ===============  ===============

The figures are runs r74 and r75, with release 2.0's (run r58, same windows)
in parentheses. The power that the views give is 8.3% lower in the use case
of ``dms`` and 10.9% lower in that of ``dms_1200``, against the plan's aim of
5%, and idle no macro sees a clock edge, so the ten macros draw their leakage
alone.

Changes
~~~~~~~

* ``dms_sram`` puts a clock gate (``dms_clock_gate``) in front of its macro,
  enabled by the registered chip enable that drives ``ce_in``, with its test
  enable low (commit e03d380, revision C's RTL freeze). In the layout the gate
  takes the place of release 2.0's BUFx4 driver in the band above the macro's
  clock pin as an ICGx5, fed through one BUFx2 from the root net, so that the
  trunk and root nets keep no clock gate pin and stay on the clock layers.
  The source is judged again after the spine match on hold into the macro at
  FF, and no delay cell shortens a lead.
* ``make power-cases`` and ``make power-gating`` measure the power of the use
  case (4K120 with its blanking) and of idle, each over its own window, and
  count every macro's clock edges against its accesses. Both run in ``make
  signoff``, with their faults.
* The recovery stage (``flow/recover.tcl``) runs between routing and fill. It
  keeps the guard band and 20 ps on every path through a changed cell, keeps
  the fanin of ends that the routed repair will pad, and leaves untimed cells,
  the clock network, spares and ties as they are. ``dms`` took 1,177 lower
  drives (its Vt pass was taken back as a whole, because 16 pins failed that
  no change explained), ``dms_1200`` 1,672 Vt swaps, 1,211 lower drives and
  266 of both.
* The gate-level clock gates are ICGx3 in the pair channels and the west strip
  and ICGx4 elsewhere, instead of ICGx5.
* ``timing.tcl`` repairs the scan enable's slews with its case analysis
  lifted, since the tree stage adds the clock gates' copies to those nets.
* ``make check-gates`` and ``make check-test-mode`` see two of the mutant
  probe's survivors (a unit clock gate held open, the core reset bypass in
  test mode).

Known limits
~~~~~~~~~~~~

The standard cells on the workload are 3.8% lower in ``dms`` (19.82 against
20.60 mW) and 1.9% lower in ``dms_1200`` (21.49 against 21.90 mW), short of
the plan's 5% after three attempts (runs/r59_r67_revision_c.rst), and the aim
stands in ``signoff/pending``. The registers' clock pins and the clock cells
carry about 61% of that power, and the recovery stage may change neither.
The three clock aims stay missed (``signoff/pending``). The mean insertion of
``dms`` comes within 3.4 ps of its aim, but the largest spread within a region
(the band) and the skew between units are larger than release 2.0's. That was
not traced apart between the smaller gate masters, the SRAM gates' feed
buffers and the reroute of the recovery stage.
The static VSS drop of ``dms_1200`` rose to 2.61% at the east edge, within
the 3% but above release 2.0's 1.83%.

Commit 2fc076b, after the release commit, makes the ECO stage clock a copy of
an SRAM's launch register from a register of its original's own gate family.
The proof of the stage on revision C's base found the case (run r73), and no
base layer depends on the change. Two later changes keep each grade's ECO
lists apart and keep scan links' hold cells out of the loads that a scratch
copy takes. Run r76 proves the stage with them on the ``dms_1200`` base, and
no base layer depends on either.

Version 2.0
-----------

Landrail-DMS 2.0 is revision B, a full mask set of both speed grades. It
takes release 1.3's saturation rule into the RTL as the base rule, rebuilds
the core clock with one stage fewer and renews the spare cells. Top ``dms``,
``N_GREEN`` = 9, ports, pins and pin order, the frozen outline (270.108 x
180.090 um), the macros' places, latency (31 cycles), throughput, settings
map and locked limits are those of release 1.3, and the function at the ports
equals release 1.3's: the RTL is release 1.3's patched copy, and its directed
cases are now the released ones. The hand-off abstract keeps
release 1.3's pins, pin layers, shapes, order along each edge and outline
(``make check-lef-pins``), so revision B drops into the chip in place of
release 1.3 with new masks and renewed timing views. Release 2.0 is commit
1e3f13c, and both grades were built from a clean checkout of it with ``make
signoff SIGNOFF_FLAGS=--record`` and then judged again with ``signoff run
--release`` on the same layout.

* ``dms``, run r52: SIGNOFF PASS with 28 checks passed, and every own check
  (stage spread, Vt mix, clock report, hold into the SRAMs, spare report, scan
  shift, four-state reset, hold margin, LEF pins against release 1.3, power
  split) and ``make handoff`` passed. ``signoff run --release`` on the same
  layout also ended SIGNOFF PASS with 29 checks passed, the record check among
  them.
* ``dms_1200``, run r53: SIGNOFF PASS with 28 checks passed, and every own
  check and ``make handoff`` passed. ``signoff run --release`` also ended
  SIGNOFF PASS with 29 checks passed.

=====================================  ======================  ==============  ==============
figure                                 limit                   dms, r52        dms_1200, r53
=====================================  ======================  ==============  ==============
setup, func, SS with 5% OCV            no negative slack       +80.8 ps        +59.9 ps
hold, func and shift, FF               10 ps kept for chip     +12.9 ps        +14.7 ps
setup, shift, SS                       no negative slack       +683.8 ps       +629.1 ps
static IR drop, VDD / VSS (estimate)   at most 3% per rail     2.09 / 2.06%    1.86 / 1.83%
power on the workload (estimate)       none                    77.3 mW         82.4 mW
clock network (estimate)               reported                12.4 mW         13.3 mW
stage spread after routing             222.2 / 208.3 ps        130.3 ps        107.7 ps
hold into the SRAMs at FF              no negative slack       +27.4 ps        +28.8 ps
SLVT share                             at most 28%             10.85%          11.28%
placed cells, spares counted           at most 56,000          30,860          31,446
spare groups                           none set                63              76
clock mean insertion at SS             plan's aim 250 ps       264.9 ps        263.7 ps
largest clock spread in a region       plan's aim 25 ps        35.3 ps         36.1 ps
launch-late skew between units         plan's aim 25 ps        54.2 ps         41.2 ps
=====================================  ======================  ==============  ==============

Changes
~~~~~~~

* The row saturation rule is in ``rtl/``, ``model/`` and ``tests/``
  (commit 051c667, revision B's RTL freeze, with release 1.3's record as its
  reason): the motion weight is zero where ``Lc`` or any of the three long
  rows ``L[c-2]``, ``L[c]``, ``L[c+2]`` at the center site reaches the level
  of the sample's own frame. The three row compares stay registered apart at
  s10 and ORed at s11, with no stage added.
* The workload's saturation level is 1,800 again, so the throughput run and
  the power activity exercise the rule (18,216 of 92,926 expected words
  change). Both grades' cases were regenerated.
* The core clock has four stages from the pin instead of five. Each copy of a
  clock gate (ICGx5) drives its run of 10 registers (16 in the band, the motion
  channel and the east strip) directly, ungated runs hang on ICGx5 cells with
  the enable tied high, the trunks are grouped by data flow under four BUFx24
  trunk buffers, the spine buffers are matched on the global routes, the
  trunk and spines run on M6 and M7 at twice the width and spacing, and each
  SRAM is clocked from above the spine buffers through delay cells of its own
  (physical design notes, Clock structure; runs r44 to r49).
* Each spare group holds two AOI22x1 and two OAI22x1, one XNOR2x1 and no
  XOR2x1, with the adder kept, still 22 cells.
* The ECO stage clocks a used spare flop from its rank's gate-level net, and
  the spare ICGx1 drives the group's flops directly.
* ``eco/saturation_rows`` and its two sign-off configurations left the tree,
  since the patch is now the RTL. Release 1.3 stays buildable from commit
  4f50b95 (``git checkout 4f50b95 && make signoff``, ``GRADE=dms_1200`` for
  the other grade).
* ``make signoff`` also checks the hand-off LEF against release 1.3's pin
  list and writes the power split of the clock network against the rest.

Known limits
~~~~~~~~~~~~

None of the plan's three clock aims is met (``signoff/pending``): the mean
insertion is 264.9 and 263.7 ps against 250 ps, the largest spread in a region
35.3 and 36.1 ps against 25 ps, and the launch-late skew on the worst pair of
units 54.2 and 41.2 ps against 25 ps. Each improves on release 1.3. The
long trunk branches of the upper tree set the spread, and delay cells at their
ends come in steps of about 25 to 35 ps (runs/r44_r49_clock_attempts.rst).
The sign-off draw of mutants placed none in the rule's own logic. Release
1.3's other limits stand, except that the workload exercises the rule again.

Version 1.3
-----------

Landrail-DMS 1.3 changes one rule of the motion detector and makes the change
on the metal and via masks alone, over the base layers of release 1.2 of both
speed grades. The weight of the long sample is now also forced to zero where
any of the three long rows of the vertical resampler (``L[c-2]``, ``L[c]``,
``L[c+2]`` after black level and mirroring, at the center site) reaches the
saturation level of the sample's own frame, so that a clipped row no longer
hides in the resampled ``Lc``. The ports, pins, outline, latency (31 cycles),
throughput, settings map, clocks and every base-layer cell are those of
release 1.2, and ``rtl/`` keeps the base layers' rule. The change is
``eco/saturation_rows/rtl.patch`` (RTL, model, case generator and model
tests) with the flow that maps it onto the spare cells, at commit 4f50b95.
Both grades were built from a clean checkout of that commit with ``make
signoff SIGNOFF_FLAGS=--record``, which rebuilds each base to its recorded
checksum, signs it off, makes the change and signs the change off, and then
judged again with ``signoff run --release`` on the change's layout.

* ``dms``, run r40: the base ended SIGNOFF PASS (28 checks) and the change
  SIGNOFF PASS (29 checks), and the own checks of both and ``make handoff``
  passed. ``signoff run --release`` on the change's layout also ended
  SIGNOFF PASS with 30 checks passed, the record check among them.
* ``dms_1200``, run r41: the base ended SIGNOFF PASS (28 checks) and the
  change SIGNOFF PASS (29 checks), and the own checks of both and ``make
  handoff`` passed. ``signoff run --release`` on the change's layout also
  ended SIGNOFF PASS with 30 checks passed.

=====================================  ======================  ==============  ==============
figure                                 limit                   dms, r40        dms_1200, r41
=====================================  ======================  ==============  ==============
setup, func, SS with 5% OCV            no negative slack       +62.9 ps        +14.1 ps
hold, func and shift, FF               10 ps kept for chip     +12.5 ps        +11.4 ps
setup, shift, SS                       no negative slack       +691.5 ps       +654.8 ps
static IR drop, VDD / VSS (estimate)   at most 3% per rail     1.72 / 1.92%    2.14 / 1.99%
power on the workload (estimate)       none                    79.7 mW         85.5 mW
stage spread after routing             222.2 / 208.3 ps        113.1 ps        106.4 ps
hold into the SRAMs at FF              no negative slack       +16.1 ps        +22.5 ps
spares used                            none set                177             207
base-layer cells added, removed,       0                       0               0
resized or moved
nets rerouted                          reported                334             328
=====================================  ======================  ==============  ==============

Changes
~~~~~~~

* The rule above, in the RTL of the patched copy: ``u_vresample`` selects
  the level of the bank that its entering tag names, registers the compare of
  each of the three long rows at s10 and ORs them at s11, and ``u_motion``
  carries the flag with its column from s12 to s15 and ORs it into
  ``s16_saturated``. The three compares are registered apart because at
  833.3 ps the select, the compares and their OR in one cycle missed setup by
  2.2 ps on spare cells.
* The model takes the same rule, and the generator adds directed frames to the
  gaps, frames and extremes runs (each row alone above the level with ``Lc``
  below it, the level and one below, mirrored rows at the top and bottom and
  at line start and end, back-to-back frames of different levels, levels 0
  and 2,047, idle gaps).
* The workload's saturation level is 2,047 in the released cases too, so that
  both rules give the workload the same output: the locked testbench prints
  the throughput figures only for the run named exactly ``workload``.
* ``make eco`` with a change that holds ``rtl.patch`` applies it to a copy,
  writes the copy's design files, synthesizes the copy and maps the change
  onto the grade's spares (``scripts/eco_map.py``), which finds the new and
  changed registers, cuts the logic at the routed nets that carry its inputs,
  maps only the OR onto ``s16_saturated``, buffers loaded taps and nets that
  would pass 240 ps of slew, and places every cell on a free spare near its
  pins.
* Each grade has the change's sign-off configuration
  (``signoff/dms_saturation_rows.toml``, ``signoff/dms_1200_saturation_rows.toml``).
  ``make signoff`` runs it after the base's, and ``make handoff`` writes
  release 1.3's views from the change's layout and the patched model into
  ``handoff_saturation_rows/`` of the grade's build folder.
* CI applies the patch and runs the lock, design and bench checks of the copy
  for both grades. An own check holds the hold at FF of every whole sign-off
  to the 10 ps kept for the chip.

Known limits
~~~~~~~~~~~~

The margins of the change are small in ``dms_1200`` (setup +14.1 ps, hold
+11.4 ps). The change takes most of the scarce AOI22 and OAI22 spares of the
raw 1 channel and the band. The workload no longer exercises the saturation
logic. Release 1.2's other limits stand.

Version 1.2
-----------

Landrail-DMS 1.2 rebuilds the base layers of both speed grades with spare
cells, so that the next change of function or timing can be made on the metal
and via masks alone, and adds the metal-only ECO stage that makes such a
change. The RTL, top ``dms``, ``N_GREEN`` = 9, ports, pin places, frozen
outline (270.108 x 180.090 um), latency (31 cycles), throughput (one pixel per
cycle), constraints and clock structure are those of release 1.1. Release 1.2
is commit 9040b92, and both grades are signed off from it, each built from a
clean checkout with ``make signoff SIGNOFF_FLAGS=--record`` and then judged
again with ``signoff run --release`` on the same layout.

* ``dms``: run r31 ended SIGNOFF PASS with 28 checks passed, and the own
  checks (the spare report among them) and ``make handoff`` passed on the same
  layout. ``signoff run --release`` on the same layout also ended SIGNOFF PASS
  with 29 checks passed, the record check among them.
* ``dms_1200``: run r32 ended SIGNOFF PASS with 28 checks passed, and the own
  checks and ``make handoff`` passed on the same layout. ``signoff run --release`` on the same layout also ended SIGNOFF PASS
  with 29 checks passed, the record check among them.

The final DEF of r31 and r32 is byte for byte that of the first builds r29 and
r30, and its SHA-256 stands in runs/base_checksums.tsv, where the ECO stage
checks the start of every change.

=====================================  ======================  ==============  ==============
target                                 limit                   dms, r31        dms_1200, r32
=====================================  ======================  ==============  ==============
setup, func, SS with 5% OCV            no negative slack       +84.3 ps        +53.5 ps
hold, func, FF                         10 ps kept for chip     +13.2 ps        +15.0 ps
setup and hold, shift                  no negative slack       +691.5/+13.2    +654.8/+15.0
static IR drop, VDD / VSS (estimate)   at most 3% per rail     1.70 / 1.92%    2.09 / 1.99%
power on the workload (estimate)       none                    79.6 mW         85.3 mW
SLVT share, spares counted             at most 28%             8.70%           10.61%
stage spread after routing             222.2 / 208.3 ps        122.4 ps        107.7 ps
placed cells, spares counted           at most 56,000          34,534          37,128
placed cells without spares                                    32,598          35,214
spare groups and cells                 plan: about 55 groups   88, 1,936       87, 1,914
register to the nearest group          at most 25 um           21.3 um         21.1 um
groups within 40 um of the reserved    at least 8              8               8
ranks
hold into the SRAMs at FF              no negative slack       +16.1 ps        +22.5 ps
=====================================  ======================  ==============  ==============

Changes
~~~~~~~

* A stage after cloning (``flow/spares.tcl``) places groups of 22 LVT spare
  cells by query down every channel and strip, along the band and beside the
  ranks of the next expected change (``u_vresample`` s10 and s11,
  ``u_motion`` s15 to s17), fixed and clear of row ends and taps, with every
  input on the group's own ties, every output open and the combinational
  spares ``dont_touch``. Placement goes on around the groups in rounds until
  no register is out of reach.
* Stitching and the scan check leave unused spare flops out, and the placed
  design check of CI accepts them unclocked only on their own tie.
* The routed repair of the flow times on the extraction that sign-off runs
  (openroad, with the platform's via resistances). The flow's own extraction
  read 13.4 ps more hold at FF than sign-off on one path (run r29a).
* ``make eco ECO=NAME`` applies a metal-only change from eco/NAME/ to a copy
  of the routed base, after checking the base's checksum (eco/README.rst).
  Its sign-off configurations (``signoff/dms_eco.toml``,
  ``signoff/dms_1200_eco.toml``) freeze base layers, pins, pin order and
  outline against the base.
* The spare report (``make check-spares``) runs in CI and in
  ``make signoff``. The stage and clock reports read a change's name map.

The scratch change of eco/scratch/ (a spare buffer and a spare delay cell,
keeping the function) proved the stage on the ``dms`` base as run r33: the
frozen check, keeping logic as well, read no cell added, removed, resized or
moved, and equivalence, the RTL comparison, timing, routing, three DRC draws
and LVS passed. It is not part of the release.

Known limits
~~~~~~~~~~~~

The plan's clock aims are still missed (mean insertion 290.1 and 304.0 ps
against 250, region spread 36.6 and 35.5 ps against 25, launch-late skew
between units 50.9 and 59.4 ps against 25). After the release commit, a
second scratch change with a spare flop (run r34) found the ECO stage
clocking a copy from its rank's most common gate instead of its original's,
which commit 487ad37 corrected; the spare gate and a run of several flops are
tried on a development base only.
Hold into the SRAMs of ``dms`` is 16.1 ps at FF. The open items of the README
hold for this release.

Version 1.1
-----------

Landrail-DMS 1.1 adds a second speed grade of the block, ``dms_1200``, with
the core clock at 1.2 GHz (833.3 ps), beside the grade ``dms`` at 1.125 GHz.
Both grades are the same RTL, top ``dms``, ``N_GREEN`` = 9, with the same
ports, pin places, frozen outline (270.108 x 180.090 um), latency (31 cycles)
and throughput (one pixel per cycle), so the chip can take either. The core
clock of both is now the designed structure of the plan (doc/physical.rst,
Clock structure). Release 1.1 is commit 7aa9874, and both grades are signed
off from it. Each was built from a clean checkout of it with
``make signoff SIGNOFF_FLAGS=--record`` (``GRADE=dms_1200`` selects the
second grade throughout the Makefile), in a folder beside the project's.

* ``dms``: run r27 ended SIGNOFF PASS with 28 checks passed, and the
  project's own checks and ``make handoff`` passed on the same layout.
  ``signoff run --release`` on the same layout also ended SIGNOFF PASS with
  29 checks passed, the record check among them.
* ``dms_1200``: run r28 ended SIGNOFF PASS with 28 checks passed, and the
  project's own checks and ``make handoff`` passed on the same layout.
  ``signoff run --release`` on the same layout also ended SIGNOFF PASS with
  29 checks passed, the record check among them.

A first release commit, 672d95a, signed off ``dms_1200`` (run r23) but not
``dms``: run r22 failed the random runs of the RTL comparison, because a
copy of a register without a reset could start apart from its original
(runs/r19_r24_release.rst and runs/r25_r28_release.rst). The cloning stage
now copies only registers with a reset, and the ring clock's ungated
registers got a matched cell, and both grades were built and signed off
again from commit 7aa9874.

=====================================  ======================  ==============  ==============
target                                 limit                   dms, r27        dms_1200, r28
=====================================  ======================  ==============  ==============
core clock                             888.9 / 833.3 ps        888.9 ps        833.3 ps
throughput                             1 pixel per cycle       1.0             1.0
latency                                fixed, 31 (locked)      31 cycles       31 cycles
setup, func, SS, 5% OCV                no negative slack       +59.7 ps        +50.2 ps
hold, func, FF                         no negative slack       +14.6 ps        +14.2 ps
setup and hold, shift                  no negative slack       +691.6 / +14.6  +643.4 / +14.2
static IR drop VDD / VSS (estimate)    at most 3%              1.57 / 2.65%    2.25 / 2.54%
power on the workload (estimate)       none                    79.3 mW         85.4 mW
SLVT share                             at most 28% of cells    9.82%           10.89%
stage spread after routing             222.2 / 208.3 ps        110.6 ps        134.3 ps
placed cells                           at most 56,000          33,877          32,938
coverage, lines and branches           90%                     99.4 / 99.2%    99.4 / 99.2%
mutants, all and control               26 of 30, 14 of 20      28/30, 17/20    28/30, 17/20
RTL comparison                         every item              passes          passes
DRC and LVS                            clean                   clean           clean
=====================================  ======================  ==============  ==============

Changes since 1.0
~~~~~~~~~~~~~~~~~

* The speed grade ``dms_1200``: the constraints take the core period from the
  grade (``CORE_PERIOD``), with the uncertainty, the crossing bounds and the
  reset bound derived from it; sign-off configurations ``signoff/dms.toml``
  and ``signoff/dms_1200.toml`` share ``signoff/implementation.toml``; the
  grade's testbench cases are generated by the model at 833.3 ps, except the
  workload case, which is laid out for both grades and shared; the model's
  command takes ``--period-ns``.
* The core clock is a designed structure in both grades: a root buffer at
  the pin, trunk buffers along the band, spine buffers down each channel and
  strip midway between the supply straps, every clock gate copied to each
  leaf buffer of its registers with matched buffers for the ungated ones,
  leaf buffers of up to 20 registers, and delay buffers that bring every
  branch within 10 ps of the latest. The clock report gives the mean
  insertion, the spread by region and the launch-late skew between units.
* Each SRAM clock leads the earliest of its launch registers by 50 ps at SS,
  taken from the spine of its channel; the report of hold into the macros
  gives each macro's smallest lead and slack at FF.
* Hold repair keeps 14 ps and the routed ECO 13 ps, so routed hold at FF is
  at least 10 ps in both grades.
* The hand-off constraints are written from the routed block and stand alone,
  and the view checks read them in a session that refuses to source any file.
* The routing stage mends the cuts that the router leaves against the grid's
  via rows by moving the cell at each.
* The cloning stage copies only registers with a reset, so that no copy can
  start apart from its original after power-up.
* ``ring_clk``'s eight ungated registers hang on a matched cell, and the
  ring's clock gates and that cell are balanced like the core's, which takes
  the ring's port register skew at SS from about 160 ps to 11 to 12 ps.
* The specification derives the settings fetch after a core reset for each
  grade, and the integration notes require ``ring_clk`` at 100 MHz.

Known limitations and open items of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The plan's clock aims (mean insertion 250 ps, 25 ps of spread in a region
  and of launch-late skew between units) are not met; setup is met by Vt,
  size and placement.
* The block now takes up to 2.65% of a rail's 3% of IR drop, which leaves
  little for the chip grid (doc/integration.rst).
* The hand-off constraints read up to 49 ps less output slack than sign-off
  (doc/integration.rst, Hand-off constraints); they are on the safe side.
* The ``dms`` scan chains of the core clock changed length and inversion
  against the first 1.1 layout (doc/integration.rst, Scan and test).
* The limitations of 1.0 below that this list does not replace still hold,
  except the thin hold at FF and the tree builder's clock, which 1.1 mends.

Version 1.0
-----------

Landrail-DMS 1.0 is the Quad-Bayer staggered-HDR binning demosaic hardened as
one flat ASAP7 hard macro, ``dms``, at 1.125 GHz with ten fakeram7_2048x39
SRAM macros and ``N_GREEN`` = 9. It is released from commit 0255c87, and the
layout of that commit is signed off: ``make signoff`` from a clean checkout of
it, with an empty build folder, ended SIGNOFF PASS with the
record check comparing its figures against ``runs/signoff.csv``, and the
project's own checks and ``make handoff`` passed (run r11,
runs/r10_r11_release.rst). ``signoff run --release`` on the same layout also
ended SIGNOFF PASS.

Contents
~~~~~~~~

==========================  =================================================
item                        where
==========================  =================================================
RTL, top ``dms``            ``rtl/``, 20 modules, one per file
reference model             ``model/dms_model.py`` (doc/model.rst)
testbench and its cases     ``tb/``, ``tests/cases/`` (doc/verification.rst)
constraints                 ``constraints/func.sdc``, ``constraints/shift.sdc``
layout flow                 ``flow/`` under ``make`` (flow/README.rst)
sign-off configuration      ``signoff/`` with the locked limits
specification, interface    doc/specification.rst, doc/interface.rst
integration notes           doc/integration.rst
run records                 ``runs/``
tools and versions          ``tools/README.rst``
==========================  =================================================

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds every view from the routed database into
``build/handoff/`` and checks each one against what it stands for
(doc/integration.rst, Checks of the views). ``make signoff`` builds them as
part of its own checks. No view is committed.

==================  ==========================================================
view                content
==================  ==========================================================
``dms.gds``         layout, with the kit's cells and SRAM macros merged
``dms.lef``         abstract: outline, pins, obstructions, M9 supply pins
``dms.v``           final netlist
``dms_SS.spef``     parasitics of the routed block
``dms_SS.lib``      timing model at SS, functional mode
``dms_FF.lib``      timing model at FF, functional mode
``dms_func.sdc``    constraints of the functional mode
``dms_shift.sdc``   constraints of the scan shift mode
==================  ==========================================================

Figures
~~~~~~~

The figures were first measured by run r9 (commit e4c818d), the whole
sign-off of the layout that 1.0 carries. The release run r11 rebuilt the same
layout from the release commit and gave the same figures, which its record
check compared with runs/signoff.csv.

=====================================  ======================  ======================
target                                 limit                   r9
=====================================  ======================  ======================
throughput                             1 pixel per cycle       1.0
latency                                at most 44, fixed       31 cycles
setup, func, SS, 5% OCV                no negative slack       +47.4 ps
hold, func, FF                         no negative slack       +6.5 ps
setup and hold, shift                  no negative slack       +691.8 / +6.5 ps
static IR drop, per rail (estimate)    at most 3%              VDD 1.74%, VSS 1.97%
power on the workload (estimate)       none                    77.1 mW
SLVT share                             at most 28% of cells    10.59%
stage spread after routing             at most 222 ps          148.4 ps
outline                                270.108 x 180.090 um    as frozen
placed cells                           at most 56,000          29,274
coverage, lines and branches           90%                     99.4% / 99.2%
mutants, all and control               26 of 30, 14 of 20      28 of 30, 17 of 20
DRC and LVS                            clean                   clean
=====================================  ======================  ======================

Changes since the layout signed off as run r5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ring reset no longer clears the holding registers, and the core reads
  their full mark through a synchronizer of its own, so a transfer that a ring
  reset meets loads the whole update or nothing (R14 in doc/design_review.rst).
  Only a ring reset at the first two ring edges after an update always loses
  it (doc/interface.rst, Ring reset).
* The floorplan holds the frozen outline instead of solving it from the cell
  list.
* Placement may size scan flops among the LVT SDFH masters, the clone stage
  takes candidates from every unit by fanout and placed slack, and setup
  repair behind the tree keeps a 30 ps margin (runs/r7_placed_timing.rst).
* The testbench binds assertions on the settings transfer into the design in
  ``make bench``, and the hand-off views are compared with the routed block.
* The flow's stage hashes read their settings when they run, so ``make
  handoff`` after ``make signoff`` no longer rebuilds the layout.

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off DRC deck checks 107 of the die's 532 windows per draw. Three
  draws on the layout's GDS (the default seed and seeds 2 and 3) found no
  marker. Windows that no draw reached are not checked.
* Hold at FF is thin: +6.5 ps on a scan path, and the block's own hold margin
  rests on the kit's one set of RC rules. Flat timing at the chip with its own
  clock tree is where it must be confirmed.
* SRAM timing, SRAM power, the total power, the rail current and the IR drop
  rest on the kit's typical-only SRAM views and are estimates.
* The IR drop is the block's own, fed at its M9 pins. The block takes 2.0% of
  each rail's 3%, which leaves 1.0% for the chip grid (doc/integration.rst).
* The routed setup slack, +47.4 ps, is set by the spread of the clock between
  the units' gated branches, which the tree builder leaves at 40 to 63 ps
  between placements. The clock tree is built by the tree builder, not as a
  hand-placed trunk with one branch per channel.
* Five mutants of the sign-off mutant check survive, each argued invisible at
  the ports and to the transfer assertions, none proved (doc/verification.rst).
* The transfer assertions run only in ``make bench``, because the sign-off
  command refuses a bench that reaches inside the design. The clock crossings
  are simulated at one phase without metastability, and the failing case of
  R14 is not simulated.
* The timing models leave out the scan shift mode, which the top times with
  the netlist and parasitics read flat (doc/integration.rst, Scan and test).
* The north band is 11.3 um high, not the 24 um first planned for 50,000
  cells, because the design holds about 28,000.

# Landrail-DMS

Landrail-DMS is the Quad-Bayer staggered-HDR binning demosaic of a phone video
ISP, hardened as one flat ASAP7 hard macro (level and top module `dms`). It
takes one 2x2 same-color cluster of four 10-bit pixels per cycle on its west
edge, bins the long and short exposures, moves both planes to the cluster
center, blends them by a motion-weighted table into 16-bit linear Bayer data,
and demosaics that over a 5x5 window into one RGB pixel of three 16-bit
channels per cycle on its east edge, with a fixed latency of 31 cycles. Ten
fakeram7_2048x39 macros hold four lines of both exposures and four lines of
fused data. Settings arrive on a daisy-chained ring on their own clock and
take effect at start of frame. The block comes in two speed grades from the
same sources: `dms` with the core clock at 1.125 GHz and `dms_1200` at 1.2
GHz, with the same RTL, pins, outline, latency and throughput.

![Routed layout of the 1.2 GHz grade, run r28](doc/layout.png)

## Status

**Release 1.1** is commit 7aa9874, and **both grades are signed off** from
it. Each was built from a clean checkout of it, in a folder beside the
project's, with `make signoff SIGNOFF_FLAGS=--record` (`GRADE=dms_1200` for
the second). The commits after it add records and documents, and one of them
(ad37c0c) drops trailing blanks from the table headings that the cloning
record's generator writes, which the layout does not read.

* **`dms` (1.125 GHz)**: run r27 ended **SIGNOFF PASS** with 28 checks
  passed, among them the locked goals (latency 31 cycles, one pixel per
  cycle, the frozen outline), and the project's own checks and
  `make handoff` passed on the same layout. `signoff run --release` on the
  same layout also ended **SIGNOFF PASS**, with 29 checks passed, the
  record check among them (840 s).
* **`dms_1200` (1.2 GHz)**: run r28 ended **SIGNOFF PASS** with 28 checks
  passed, the locked goals among them, and the own checks and
  `make handoff` passed on the same layout. `signoff run --release` on the
  same layout also ended **SIGNOFF PASS**, with 29 checks passed, the
  record check among them (775 s).

A first release commit, 672d95a, signed off `dms_1200` (run r23) but not
`dms`: in run r22 the random runs of the RTL comparison found
`u_raw_lines.s8_word1` apart from the RTL, because it read a copy of a
register without a reset, which can start apart from its original. The
cloning stage now copies only registers with a reset, and the ring clock's
ungated registers got a matched cell (runs/r25_r28_release.rst).

The records are in runs/ (runs/r12_grade_base_tree.rst to
runs/r25_r28_release.rst), the release notes in doc/release_notes.rst, the
notes for chip integration in doc/integration.rst, the review findings S1 to
S3 and V1 to V6 with the runs that cover them in doc/design_review.rst, and the
tools with their versions in tools/README.rst. The sign-off output's verdicts
and items are in runs/r27_signoff_excerpt.txt and runs/r28_signoff_excerpt.txt.

**RTL freeze** stands at commit 6ed490d, with the two changes for findings R12
and R14 (commits 526f2b0 and c2942b3); release 1.1 changed no RTL. The
outline is the frozen **270.108 um x 180.090 um = 48,643.7 um2**, where the
netlist sits at 53.05% (`dms`) and 53.23% (`dms_1200`) of the placeable area
(the core less the macros grown by a 2 um halo).

| target (specification) | limit, `dms` / `dms_1200` | `dms`, run r27 | `dms_1200`, run r28 |
|---|---|---|---|
| core clock | 888.9 ps / 833.3 ps | constrained | constrained |
| throughput | 1 pixel per cycle | 1.0 | 1.0 |
| latency, every pixel and setting | fixed, at most 44 (31 locked) | 31 | 31 |
| placed setup before the tree, the layout's placement | 5% of the period (-44.4 / -41.7 ps) | +19.6 ps | -9.5 ps |
| placed setup before the tree, CI's placement | as above | +18.9 ps | -5.8 ps |
| setup, func, SS with 5% OCV | no negative slack | +59.7 ps | +50.2 ps |
| hold, func, FF | no negative slack (10 ps kept for the chip) | +14.6 ps | +14.2 ps |
| setup and hold, shift (4 ns) | no negative slack | +691.6 / +14.6 ps | +643.4 / +14.2 ps |
| input and output delay | 355 ps in, 400 ps out | constrained, met | constrained, met |
| SLVT share | at most 28% of cells | 9.82% | 10.89% |
| static IR drop (estimate) | at most 3% per rail | VDD 1.57%, VSS 2.65% | VDD 2.25%, VSS 2.54% |
| power on the workload (estimate) | none | 79.3 mW | 85.4 mW |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| stage balance after routing | spread at most 222.2 / 208.3 ps | 110.6 ps | 134.3 ps |
| cloned registers recorded | fanout, slack before and after | runs/cloning.rst | runs/dms_1200/cloning.rst |
| full scan, 16 chains | every chain shifts | 16 of 16 | 16 of 16 |
| coverage | 90% lines and branches | 99.4% / 99.2% | 99.4% / 99.2% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| RTL comparison | every item | passes | passes |
| outline | frozen 270.108 x 180.090 um | as frozen, goals pass | as frozen, goals pass |
| placed cells | at most 56,000 | 33,877 | 32,938 |
| DRC (deck's window draw) and LVS | clean | clean | clean |
| clock: mean register insertion at SS (aim 250 ps) | plan's aim | 282.1 ps | 311.6 ps |
| clock: largest register spread in a region at SS (aim 25 ps) | plan's aim | 44.8 ps (band) | 40.1 ps (band) |
| clock: launch-late skew between units, worst pair (aim 25 ps) | plan's aim | 49.7 ps | 57.8 ps |
| hold into the SRAMs at FF, smallest slack and lead | no negative slack | 22.5 ps, lead 18.5 ps | 22.4 ps, lead 19.6 ps |
| ring clock: port register skew at SS, shift | at most 200 ps | 11.0 ps | 11.8 ps |

Every figure of a column comes from that run at commit 7aa9874: the sign-off
command's figures from its whole run, the own figures from `make signoff`'s
checks on the same layout (`make check-clocks`, `check-macro-hold`,
`check-stages`, `check-vt`, `check-scan`). The placed figures come from the
placement stages of the same flow; CI's placement, without the clone stage,
is from `.ci/run` on a clean clone of commit 4cdec5f, whose flow through
placement equals 7aa9874's. Release 1.0's figures are in its release notes.

Closed in release 1.1: both grades signed off from one commit; the 1.2 GHz
grade; cloning of registers with a reset only, so that no copy can start apart
from its original; the ring clock's ungated registers on a matched cell; the
core clock as the plan's designed structure in both grades, with a clock
report of what setup timing sees (V1, S1); the SRAM clocks set against their
earliest launch register (V2, S2); hold at FF at 14 ps or more in both grades
(V3); hand-off constraints that stand alone (V4); the ring clock required at
100 MHz, with the acceptance after a core reset derived for each grade (V5,
S3); releases named by commit (V6).

## Open items

* **Clock aims**: the plan's aims for the designed clock (mean insertion 250
  ps, spread 25 ps in a region, launch-late skew 25 ps between units) are not
  met in either grade (table above). The delay buffers that match each branch
  to the latest one, in the east strip, raise every branch to about 280 to 310
  ps, and the 5% derate on that depth below the common point gives most of the
  skew. Setup is met by Vt, size and placement, as the plan allows.
* **IR drop share**: the block now takes up to 2.65% of a rail's 3% (VSS of
  `dms`, at the east edge), which leaves about 0.35% for the chip grid
  (doc/integration.rst).
* **Ring reset removal**: the ring's reset synchronizer is now clocked with
  the rest of the ring, about 200 ps later than before, and its removal check
  in shift mode at FF is the block's worst: +31.3 ps (`dms`, r27) and +36.7 ps
  (`dms_1200`, r28), where r22's worst removal was the core reset's +44.0 ps.
* **Run-to-run spread**: routed setup moved by up to 22 ps between runs with
  small changes of the tree (runs/r13_r18_clock_structure.rst).
* **DRC windows**: the deck checks 107 of the die's 532 windows per draw.
  Three more draws on each release layout found no marker either
  (runs/r25_r28_release.rst), but windows that no draw reached are
  unchecked.
* **Surviving mutants**: five survivors of the sign-off mutant check are each
  argued invisible at the ports and to the transfer assertions, none proved
  (doc/verification.rst).
* **Transfer assertions outside the sign-off bench**: the sign-off command
  refuses a bench that reaches inside the design, so the assertions on the
  settings transfer run in `make bench` (and `make ci`) only. The testbench
  prints its workload figures and runs its ring reset check only under the run
  names `workload` and `ring_reset`, so the workload case is laid out for both
  grades and shared, and the grade's own `ring_reset` case runs its check only
  in `make bench GRADE=dms_1200`.
* **Crossing timing**: the testbench runs the clock crossings at one phase
  without metastability; the failing case of R14 is not simulated.
* **Estimates**: SRAM timing and power rest on the kit's typical-only SRAM
  views.
* **North band** is 11.3 um high, not the 24 um first planned for 50,000
  cells, because the design holds about 28,000 before the tree.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rtl/dms.sv` |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | self-checking testbench, its cases, model and script tests, scan and four-state benches |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout stages (Tcl, Python for floorplan, pins and GDS) and their settings |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, physical design, integration, verification, model, design review, release notes |
| `runs/` | table of layout runs, a record of each run that decided something, the cloning record and stage report |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7
platform of the open flow (`$FLOW_HOME/platforms/asap7`), Verilator, Yosys,
KLayout's Python module, Python 3 with pytest, and the tools named in
`tools/README.rst`.

    make ci            # the test command run by CI
    make signoff       # from a clean checkout to GDS, the whole sign-off, the own checks and the hand-off views
    make bench         # every testbench run in the simulator
    make cases         # regenerate tests/cases of both grades from the model
    make handoff       # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in build/handoff/

Each of these takes `GRADE=dms_1200` for the 1.2 GHz grade, which builds in
`build/dms_1200/` and signs off with `signoff/dms_1200.toml`; the default grade
`dms` builds in `build/`. `make signoff SIGNOFF_FLAGS=--record` also writes the
grade's figures to runs/signoff.csv.

`make ci` runs the model and script tests and the four-state reset check, and
for each grade `signoff run --only lock,design,bench,coverage,mutants`, every
testbench run with the transfer assertions bound in (`make bench`), the
layout flow through detailed placement (without the clone stage) followed by
the placed-design and floorplan checks, equivalence of the placed netlist with
the RTL, `signoff run --early` on the placed DEF, and the Vt mix. On a clean
clone of commit 4cdec5f, with an empty HOME, it took 690 s.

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

![Routed layout of the 1.125 GHz grade, release 3.0, runs r68 and r74](doc/layout.png)


## Status

**Release 3.0** is revision C of both grades, commit 9221f40. Each SRAM
macro's clock passes through its own clock gate, enabled by the registered
chip enable, so that a macro sees a clock edge only in its own accesses; a
recovery stage after routing lowers the drive of cells on paths that keep
more than a guard band of 5% of the period; and the clock tree's gates are
ICGx3 and ICGx4 instead of ICGx5. Ports, pins and pin order, the outline, the
macros' places, latency (31 cycles), throughput and the settings map are
release 2.0's, the function at the ports equals release 2.0's on the same
cases, and the hand-off LEF is checked against release 1.3's pin list, so
revision C drops into the chip in place of revision B with new masks and
renewed views.

Both grades were built from a clean checkout of commit 9221f40, each in a
folder beside the project's, with `make signoff SIGNOFF_FLAGS=--record`
(`GRADE=dms_1200` for the second), and `signoff run --release` followed on the
same layouts:

* **`dms` (1.125 GHz)**, run r74: `make signoff` ended **SIGNOFF PASS** (28
  checks), and every own check, the power runs of the use case and idle, the
  gating check and `make handoff` passed. `signoff run --release` ended
  **SIGNOFF PASS**, 29 checks passed with the record check (1,240 s).
* **`dms_1200` (1.2 GHz)**, run r75: **SIGNOFF PASS** (28 checks), and every
  own check, the power runs, the gating check and `make handoff` passed.
  `signoff run --release` ended **SIGNOFF PASS**, 29 checks passed with the
  record check (828 s).

Their final DEFs are byte for byte those of runs r68 and r69, the first builds
of the same layout code at commit 2f94031, whose SHA-256 stands in
runs/base_checksums.tsv, and the sign-off command gave the same figures. The
metal-only ECO stage is proven on the `dms` base by four scratch changes, runs
r70 to r73 (runs/r70_r73_eco_revision_c.rst), and on the `dms_1200` base of
r75 by the same four, run r76 (its record in runs/).

**Power.** The plan's aims for revision C are measured by the project's own
power runs over each case's own window, against release 2.0's layouts on the
same windows (run r58). The macro figures rest on the kit's typical-only SRAM
view and are estimates.

| aim of the plan, against release 2.0 on the same window | `dms` 3.0, r74 | `dms_1200` 3.0, r75 | release 2.0, r58 (`dms` / `dms_1200`) | state |
|---|---|---|---|---|
| use case (4K120): power that the views give at least 5% lower | 47.45 mW (-8.3%) | 48.02 mW (-10.9%) | 51.74 / 53.91 mW | met |
| use case: total with the specification's 2.5 / 2.67 mW per macro | 72.45 mW | 74.72 mW | 76.74 / 80.61 mW | reported |
| idle: no macro clock edge, macros at their leakage (1.29 mW) | 0 edges, 1.29 mW | 0 edges, 1.29 mW | 4,096 edges per macro, 31.55 / 33.57 mW | met |
| idle: total that the views give | 3.96 mW | 4.21 mW | 34.48 / 36.71 mW | reported |
| workload (sign-off's run): standard cells at least 5% lower | 19.82 mW (-3.8%) | 21.49 mW (-1.9%) | 20.60 / 21.90 mW (r52 / r53) | missed, pending |

The use case and idle figures come from `make power-cases` and `make
power-gating` in runs r74 and r75, the workload figures from their sign-off
(the same as r68's and r69's), and the release 2.0 figures from run r58 on the
layouts of r52 and r53 (runs/r74_r75_release.rst, runs/r58_power_baseline.rst).

The workload aim is missed after three attempts and stands in
`signoff/pending` with its best figures; the registers' clock pins and the
clock cells carry about 61% of the standard cells' power on the workload, and
the recovery stage may change neither (runs/r59_r67_revision_c.rst).

**Not signed off against the plan's clock aims**: mean insertion 253.4 and
268.8 ps against 250 ps, spread within a region 49.5 and 40.0 ps against 25
ps, launch-late skew between units 60.3 and 44.6 ps against 25 ps. These are
the plan's aims, not limits of the specification, and the sign-off command
does not judge them; they stand in `signoff/pending`.

Release 2.0 (revision B) stays buildable from its commit: `git checkout
1e3f13c && make signoff` (`GRADE=dms_1200` for the other grade). Release 1.3
builds from `git checkout 4f50b95 && make signoff`.

**Declaration order.** Commit cd7fe98 declares `queue_busy` in the two
line-buffer units before the clock gate whose enable reads it, as IEEE
1800-2017 section 6.5 asks, and CI now reads the RTL of every grade with a
front end that refuses a name used before its declaration. The synthesized
netlists of both grades are byte for byte release 3.0's, and the equivalence
checker proves the present RTL equal to them. Runs r86 (`dms`) and r87
(`dms_1200`) built both grades again from a clean clone of commit df4f2f9
with `make signoff SIGNOFF_FLAGS=--record`: both final DEFs equal release
3.0's, the sign-off command ended **SIGNOFF PASS** (28 checks) with r74's and
r75's figures, and every own check, the power runs and `make handoff` passed.
The stage report now has the exposure multiply's ranks, motion s12 and s14,
among its 16 rows, and the spread stays 101.7 and 111.2 ps. `make
check-reset-edges` shows the outputs low from the second edge after a reset
falls in every grade (runs/r86_r88_declarations.rst).

**RTL freeze** of revision C is commit e03d380, which gates each SRAM's clock
with the review of release 2.0's power split as its reason. The outline is
the frozen **270.108 um x 180.090 um = 48,643.7 um2**.

| target (specification) | limit, `dms` / `dms_1200` | `dms` 3.0, r74 | `dms_1200` 3.0, r75 | release 2.0, r52 / r53 |
|---|---|---|---|---|
| core clock | 888.9 ps / 833.3 ps | constrained | constrained | constrained |
| throughput | 1 pixel per cycle | 1.0 | 1.0 | 1.0 |
| latency, every pixel and setting | fixed, at most 44 (31 locked) | 31 | 31 | 31 |
| setup, func, SS with 5% OCV | no negative slack | +54.6 ps | +58.9 ps | +80.8 ps / +59.9 ps |
| hold, func, FF | no negative slack (10 ps kept for the chip) | +14.8 ps | +15.1 ps | +14.4 ps / +14.7 ps |
| setup and hold, shift (4 ns) | no negative slack | +667.6 / +14.8 ps | +601.2 / +14.9 ps | +683.8 / +12.9 ps and +629.1 / +14.7 ps |
| input and output delay | 355 ps in, 400 ps out | constrained, met | constrained, met | constrained, met |
| SLVT share, spares counted | at most 28% of cells | 7.40% | 5.31% | 10.85% / 11.28% |
| static IR drop (estimate) | at most 3% per rail | VDD 1.67%, VSS 1.80% | VDD 1.70%, VSS 2.61% | VDD 2.09%, VSS 2.06% and VDD 1.86%, VSS 1.83% |
| power on the workload (estimate) | none | 75.6 mW | 81.0 mW | 77.3 mW / 82.4 mW |
| standard cells on the workload | plan: 5% less than 2.0 | 19.82 mW (-3.8%) | 21.49 mW (-1.9%) | 20.60 / 21.90 mW |
| clock network of the standard cells (estimate) | reported | 12.1 of 19.8 mW | 13.1 of 21.5 mW | 12.4 of 20.6 / 13.3 of 21.9 mW |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| stage balance after routing | spread at most 222.2 / 208.3 ps | 101.7 ps (16 stages in r86) | 111.2 ps (16 stages in r87) | 130.3 ps / 107.7 ps (14 stages) |
| cloned registers recorded | fanout, slack before and after | runs/cloning.rst | runs/dms_1200/cloning.rst | release 2.0's |
| full scan, 16 chains | every chain shifts | 16 of 16 | 16 of 16 | 16 of 16 |
| coverage | 90% lines and branches | 99.4% / 99.2% | 99.4% / 99.2% | 99.4% / 99.2% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 |
| RTL comparison | every item | passes | passes | passes |
| outline and pins | frozen 270.108 x 180.090 um, release 1.3's pins | as frozen, LEF equals release 1.3's | as frozen, LEF equals release 1.3's | as frozen, LEF equals release 1.3's |
| placed cells, spares counted | at most 56,000 | 30,903 | 31,614 | 30,860 / 31,446 |
| spare groups and cells | plan: about 55 groups of 22 | 71, 1,562 | 71, 1,562 | 63, 1,386 / 76, 1,672 |
| register to the nearest spare group | at most 25 um | 21.3 um | 21.2 um | 21.3 um / 21.3 um |
| DRC (deck's window draw) and LVS | clean | clean | clean | clean |
| hold into the SRAMs at FF, smallest slack | at least 10 ps (revision C's rule) | 27.3 ps | 30.2 ps | 27.4 ps / 28.8 ps |
| SRAM clock lead at SS, smallest to largest | no ceiling | 57.5 to 96.7 ps | 69.5 to 98.8 ps | up to 103 ps |
| clock: mean register insertion at SS | plan's aim 250 ps, missed | 253.4 ps | 268.8 ps | 264.9 ps / 263.7 ps |
| clock: largest register spread in a region at SS | plan's aim 25 ps, missed | 49.5 ps (band) | 40.0 ps (band) | 35.3 ps / 36.1 ps (band) |
| clock: launch-late skew between units, worst pair | plan's aim 25 ps, missed | 60.3 ps (`u_fused_lines` to `u_window`) | 44.6 ps (`u_raw_lines` to `u_vresample`) | 54.2 ps / 41.2 ps |
| worst setup path | reported | `u_window.s24_sites[5][1]` to `u_direction.s25_green_v[16]` | `u_motion.s17_long[10]` to `u_blend.s18_long_product[18]` | `u_motion.s17_weight[2]` to `u_blend.s18_short_product[17]` (r52) |

Every figure of the r74 and r75 columns comes from that run: the sign-off
command's figures from its whole run, the own figures from `make signoff`'s
checks on the same layout, and the power of the use case and idle from `make
power-cases` in it. The release 2.0 column is r52 and r53 at commit
1e3f13c. The worst setup path of `dms` no longer runs across the clock
report's worst pair of units: the path is `u_window` to `u_direction`, the
pair `u_fused_lines` to `u_window`. In `dms_1200` the worst path runs from
`u_motion` to `u_blend` and the worst pair is `u_raw_lines` to `u_vresample`.

Closed in release 3.0: the SRAM clock gates with a check that counts every
macro's clock edges against its accesses (C2, C6); use case and idle power
over their own windows (C1, C2); the recovery stage with its guard band of 5%
(C3, C5); the SRAM lead's floor and no ceiling (C4, X3); the integration
notes' tables from the release runs of the views (X1); the probe survivors'
tests and arguments (X2); the worst path against the worst pair (X4).

The records are in runs/ (runs/r58_power_baseline.rst,
runs/r59_r67_revision_c.rst, runs/r68_r69_release.rst,
runs/r70_r73_eco_revision_c.rst and runs/r74_r75_release.rst for this
release), the release notes in doc/release_notes.rst, the notes for chip
integration in doc/integration.rst, the review findings with the runs that
cover them in doc/design_review.rst (C1 to C6 and X1 to X4 for this release),
and the tools with their versions in tools/README.rst. The sign-off output's
verdicts and items are in runs/r74_signoff_excerpt.txt and
runs/r75_signoff_excerpt.txt, and those of the `--release` runs in
runs/r74_release_excerpt.txt and runs/r75_release_excerpt.txt.

![Spare groups (red) of the release 3.0 layout of dms, runs r68 and r74, among the macros (grey) and the placed cells (green)](doc/spares.png)

## Derivative dms_w (release 4.0, in progress)

Release 3.0 stays the release. The derivative `dms_w` is the same pipe, with
revision C's ports, pin order, function, latency (31 cycles), throughput,
settings map, clocks and modes, whose four raw and four fused lines sit in
ten fakeram7_256x256 macros accessed about once per word of 11 or 16 sites
(doc/specification.rst, Line buffers of the derivative dms_w). It builds with
`GRADE=dms_w` from `design_w.json` into `build/dms_w/` and signs off with
`signoff/dms_w.toml`. Its RTL is frozen at commit 05a9347.

Its outline follows the requirements' rule: the 3:2 die at 53% of the plan's
measure, here the least 3:2 rectangle that holds the two macro rows, because
the netlist (5,498.7 um2 at the freeze) fills 48.70% of it. The die is
**255.528 um x 170.370 um = 43,534.3 um2**, 10.5% less than release 3.0's,
and its utilization stands against 53% in `signoff/pending`
(runs/dms_w_rtl_freeze.rst).

The first full pass, r80 (layout of commit a2c88da, RTL of 5343ca4), ran the
whole sign-off and ended SIGNOFF FAIL on the root net's slew, five router
markers where the macro rows abut, and its record. Runs r81 to r83 cured them
(a second root buffer at mid-height, the north row 96 nm up, second strap
pairs in the east strip and ch3, 30 ps of the recovery stage's margin for its
reroute). On the frozen RTL, run r85 (a clean clone of commit 05196f1 whose
build reran the stages changed since r84) ended **SIGNOFF PASS** with 28
checks and `--record`, and its own layout checks (those of its equal layout
r83) pass. The figures below are r85's, with the power of r80
(runs/r80_first_full_pass.rst, runs/r80_power.rst, runs/dms_w_rtl_freeze.rst).

| figure | `dms_w`, r85 (power r80) | `dms` 3.0, r74 | plan's aim or limit |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS, 28 checks | SIGNOFF PASS | |
| setup / hold, func, sign-off | +67.4 ps / +14.4 ps | +54.6 / +14.8 ps | no negative slack |
| setup / hold, shift | +690.2 / +14.4 ps | +667.6 / +14.8 ps | no negative slack |
| static IR drop | VDD 1.38%, VSS 1.71% | 1.67%, 1.80% | at most 3% |
| placed cells | 38,514 | 30,903 | at most 72,000 |
| die | 43,534.3 um2 (-10.5%) | 48,643.7 um2 | at least 8% smaller |
| workload, sign-off's total | 45.99 mW (-39.2%) | 75.65 mW | at least 25% lower |
| use case: power that the views give (r80) | 20.44 mW (-56.9%) | 47.45 mW | at least 40% lower |
| idle: macro clock edges, views' total (r80) | 0, 4.76 mW | 0, 3.96 mW | no edge |
| smallest hold into a macro at FF | 18.3 ps | 27.3 ps | at least 10 ps |
| stage balance, 16 stages (r88, r86) | spread 91.8 ps | 101.7 ps | at most 222.2 ps |
| coverage, mutants | 99.8% of lines, 96.7% (90.0% control) | 99.4%, 28 of 30 | 90%, the sign-off's bars |

Closed for the derivative: its RTL, SRAM model and cases, every testbench run
on it with the coverage and mutant draw above (three survivors, all in
revision C's units), the floorplan judged at global route from the
congestion maps and bus lengths (runs w1 to w4), placed timing within 5% of
the period, the first full pass with the whole sign-off, the own checks, the
use case and idle power and the gating check, the RTL freeze and the outline,
a whole sign-off of the frozen RTL that passes, and the review findings D1 to
D5. CI runs its function checks and its flow through placement with the
equivalence proof. `dms` and `dms_1200` still build to release 3.0's DEFs.

Open for the derivative, for its closure:

* The use case and idle power and the gating check ran on r80 only, not on
  the frozen RTL's layout. On r80 the clock in idle draws 0.80 mW more than
  `dms`'s.
* The 256-bit buses keep a median of 5.7 um but reach 58.7 um
  (runs/w1_w4_first_placement.rst).
* The south macros' inputs take 800 to 950 hold cells, because their gates
  hang at the trunk buffers' height.
* The plan's clock aims are missed as in `dms` (41.1 ps of launch-late skew
  on the worst pair of units in r84).
* `--release`, the metal-only ECO stage, the power split and
  `check-lef-pins` (whose pin list holds release 1.3's outline, not the
  derivative's) were not run on it, so `make signoff GRADE=dms_w` is not yet
  one passing run.

![Routed layout of the derivative dms_w, first full pass r80](runs/r80_layout.png)

## Open items

* **Clock aims** (`signoff/pending`): mean insertion, spread within a region
  and skew between units miss the plan's aims in both grades (table above).
  The long trunk branches of the upper tree reach the spine buffers 30 to 60
  ps apart, a delay cell at their ends takes 25 to 35 ps whatever its size,
  and the 5% derates leave about 19 ps for units on different trunks. A trunk
  with repeaters down the channels and delay steps made of wire were not
  tried.
* **Workload power aim** (`signoff/pending`): the standard cells on the
  workload are 3.8% (`dms`) and 1.9% (`dms_1200`) lower than release 2.0's,
  short of the plan's 5% after three attempts.
* **Recovery in `dms`**: the recovery stage's Vt pass was taken back as a
  whole in `dms`, because 16 pins failed its check that no change explained;
  only its lower drives stand there. The pins lost 0.194 ps through the slews
  of side inputs further down their paths, which no round of the check takes
  back; a round on those side cones keeps 1,246 swaps on the same base and
  passes the stage's check (runs r78 to r78b, runs/y3_vt_pass.rst).
* **Probe survivors**: the mutant probe of seeds 2 to 5 leaves 13 survivors
  on revision C as on revision B. No input that the interface allows makes
  one visible at the ports. `make check-gates` and `make check-test-mode` see
  two, the transfer assertions a third, two are equivalent to the design, and
  eight are argued in doc/verification.rst and stay listed, none proved.
* **Hold margins**: the smallest hold at FF is +14.8 ps in `dms` (both modes)
  and +14.9 ps in `dms_1200` (shift; +15.1 ps functional), against the 10 ps
  kept for the chip.
* **Spare count above the plan**: 71 groups in each grade instead of about
  55.
* **Ring clock**: the ring's reset synchronizer is clocked with the rest of
  the ring, and its removal in shift mode at FF is the block's smallest
  removal slack.
* **Two extractors**: the layout flow's own extraction reads less coupling on
  long clock wires than the one that sign-off runs; the routed repair and the
  ECO stage take sign-off's, and the clock attempts of runs r44 to r49 were
  judged on the flow's.
* **DRC windows**: the deck checks 107 of the die's 532 windows per draw;
  windows that no draw reached are unchecked.
* **Surviving mutants**: six survivors of the sign-off mutant check are each
  argued invisible at the ports and to the transfer assertions, none proved;
  `make check-gates` fails on the new one, a raw port's chip enable held high
  (doc/verification.rst).
* **Spare gate in the ECO proof of `dms_1200`**: the gate change of run r76
  passes sign-off with +5.3 ps of setup at SS at one copy's D pin. The spare
  ICGx1 clocks the copies 24 ps ahead of that copy's original, and the
  selection judges a copy's D pin on its original's clock.
* **IR drop of `dms_1200`**: the static VSS drop rose to 2.61% at the east
  edge, within the 3% but above release 2.0's 1.83%, which leaves a chip
  grid that may take either grade 0.39% of the 3% on VSS (doc/integration.rst,
  Power and IR drop). The grid is not at fault: the tree stage left the east
  trunk buffer and a spine buffer on one VSS rail east of the strip's VSS
  strap, and apart they read 1.99% (runs/y2_vss_drop.rst).
* **Transfer assertions outside the sign-off bench**: the sign-off command
  refuses a bench that reaches inside the design, so the assertions on the
  settings transfer run in `make bench` (and `make ci`) only. The testbench
  prints its workload figures and runs its ring reset check only under the run
  names `workload` and `ring_reset`, so the workload case is laid out for both
  grades and shared, and the grade's own `ring_reset` case runs its check only
  in `make bench GRADE=dms_1200`.
* **Crossing timing**: the testbench runs the clock crossings at one phase
  without metastability; the failing case of R14 is not simulated.
* **Line width**: a line of fewer than four sites is dropped at the input, so
  the two-site line of the horizontal mirror is never driven by the cases.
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
| `runs/` | table of layout runs, a record of each run that decided something, the cloning record, stage and spare reports, base checksums |
| `eco/` | metal-only changes on a routed base: the scratch changes that prove the stage (release 1.3's change is at commit 4f50b95) |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7
platform of the open flow (`$FLOW_HOME/platforms/asap7`), Verilator, Yosys,
KLayout's Python module, Python 3 with pytest, and the tools named in
`tools/README.rst`.

    make ci            # the test command run by CI
    make signoff       # from a clean checkout to GDS, the whole sign-off, the own checks and the hand-off views
    make bench         # every testbench run in the simulator
    make cases         # regenerate tests/cases of both grades and the derivative's from the model
    make handoff       # the hand-off views and the Python model in build/handoff/
    make eco ECO=NAME  # a metal-only change on the routed base (eco/README.rst); make eco-signoff eco-signoff-checks signs it off
    make power-cases   # power of the use case and idle windows of a routed layout, in build/power/
    make power-gating  # every SRAM clock edge within those windows must come with an access

Each of these takes `GRADE=dms_1200` for the 1.2 GHz grade, which builds in
`build/dms_1200/` and signs off with `signoff/dms_1200.toml`, and `GRADE=dms_w`
for the derivative, in `build/dms_w/` with `signoff/dms_w.toml`. The default
grade `dms` builds in `build/`. `make signoff SIGNOFF_FLAGS=--record` also writes the
grade's figures to runs/signoff.csv.

`make ci` runs the model and script tests, the RTL of every grade read with
every name declared before use, the four-state reset check, and
for `dms`, `dms_1200` and the derivative `dms_w`
`signoff run --only lock,design,bench,coverage,mutants`, every testbench run
with the transfer assertions bound in (`make bench`), the layout flow through
detailed placement (without the clone stage) followed by the placed-design and
floorplan checks, equivalence of the placed netlist with the RTL,
`signoff run --early` on the placed DEF, the Vt mix and the spare report. The
tests, each grade's function checks and each grade's flow run as seven make
jobs side by side. On a clean clone of commit 22ce419 with an empty HOME it
passed in 296 s, beside one simulation of r87's power runs (493 s on commit
e62d659 with no other run, its own jobs raising the one-minute load to about
42 on 15 cores).

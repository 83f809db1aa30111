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

![Routed layout of the 1.125 GHz grade, release 2.0, run r52](doc/layout.png)

![Spare groups (red) of the same layout, among the macros (grey) and the placed cells (green)](doc/spares.png)

## Status

**Release 2.0** is revision B of both grades, commit 1e3f13c. It takes release
1.3's saturation rule (the motion weight is zero where any of the three long
rows of the resampler reaches the saturation level) into the RTL as the base
rule, rebuilds the core clock with one stage fewer and renews the spare
cells. Ports, pins and pin order, the outline, the macros' places, latency
(31 cycles), throughput and the settings map are release 1.3's, and the
hand-off LEF is checked against release 1.3's pin list, so revision B drops
into the chip in place of release 1.3 with new masks and renewed views. Each
grade was built from a clean checkout of 1e3f13c, in a folder beside the
project's, with `make signoff SIGNOFF_FLAGS=--record` (`GRADE=dms_1200` for
the second), then judged again with `signoff run --release` on the same
layout:

* **`dms` (1.125 GHz)**, run r52: `make flow-gds` (502 s), then `make signoff
  SIGNOFF_FLAGS=--record` (1,292 s) ended **SIGNOFF PASS** (28 checks), and
  every own check and `make handoff` passed. `signoff run --release` on the
  same layout also ended **SIGNOFF PASS**, with 29 checks passed, the record
  check among them (824 s).
* **`dms_1200` (1.2 GHz)**, run r53: `make flow-gds` (507 s), then `make
  signoff` (1,112 s) ended **SIGNOFF PASS** (28 checks), and every own check
  and `make handoff` passed. `signoff run --release` also ended **SIGNOFF
  PASS**, with 29 checks passed (852 s).

Both final DEFs are byte for byte those of the first release builds r50 and
r51 (commit ec99a20, whose scan shift check lacked a model of the new gate
master) and of the development build r48, and their SHA-256 now stands in
runs/base_checksums.tsv. The metal-only ECO stage is proven on the `dms`
base by four scratch changes, runs r54 to r57 (runs/r54_r57_eco_revision_b.rst).
The commits after 1e3f13c add records, documents, the ECO stage's rule for a
tree without leaf buffers and the scratch changes; none of them changes a
layout or an input of the base's sign-off.

**Not signed off against the plan's clock aims**: the new clock improves on
release 1.3 in all three aims but meets none of them (mean insertion 264.9
and 263.7 ps against 250 ps, spread within a region 35.3 and 36.1 ps against
25 ps, launch-late skew between units 54.2 and 41.2 ps against 25 ps). Six
layouts tried the structure (runs/r44_r49_clock_attempts.rst), and the aims
stand in `signoff/pending` with their best figures and what limits them.
These are the plan's aims, not limits of the specification, and the sign-off
command does not judge them.

Release 1.3 (release 1.2's base layers with the saturation change on metal)
stays buildable from its commit: `git checkout 4f50b95 && make signoff`
(`GRADE=dms_1200` for the other grade).

**RTL freeze** of revision B is commit 051c667, which takes the rule into
`rtl/`, `model/` and `tests/` with release 1.3's record
(runs/r36_r41_saturation_rows.rst) as its reason. The outline is the frozen
**270.108 um x 180.090 um = 48,643.7 um2**.

| target (specification) | limit, `dms` / `dms_1200` | `dms` 2.0, r52 | `dms_1200` 2.0, r53 | release 1.3, r40 / r41 |
|---|---|---|---|---|
| core clock | 888.9 ps / 833.3 ps | constrained | constrained | constrained |
| throughput | 1 pixel per cycle | 1.0 | 1.0 | 1.0 |
| latency, every pixel and setting | fixed, at most 44 (31 locked) | 31 | 31 | 31 |
| placed setup before the tree, the layout's placement | 5% of the period (-44.4 / -41.7 ps) | +2.9 ps | +19.6 ps | +3.8 ps / +3.5 ps |
| placed setup before the tree, CI's placement | as above | +26.4 ps | +29.6 ps | +33.0 ps / +27.2 ps |
| setup, func, SS with 5% OCV | no negative slack | +80.8 ps | +59.9 ps | +62.9 ps / +14.1 ps |
| hold, func, FF | no negative slack (10 ps kept for the chip) | +14.4 ps | +14.7 ps | +12.5 ps / +11.4 ps |
| setup and hold, shift (4 ns) | no negative slack | +683.8 / +12.9 ps (removal at the core reset synchronizer) | +629.1 / +14.7 ps | +691.5 / +12.5 ps and +654.8 / +11.4 ps |
| input and output delay | 355 ps in, 400 ps out | constrained, met | constrained, met | constrained, met |
| SLVT share, spares counted | at most 28% of cells | 10.85% | 11.28% | 8.70% / 10.61% |
| SLVT share without spares | as above | 11.36% | 11.91% | 9.22% / 11.19% |
| static IR drop (estimate) | at most 3% per rail | VDD 2.09%, VSS 2.06% | VDD 1.86%, VSS 1.83% | VDD 1.72%, VSS 1.92% and VDD 2.14%, VSS 1.99% |
| power on the workload (estimate) | none | 77.3 mW | 82.4 mW | 79.7 mW / 85.5 mW (workload at level 2,047) |
| clock network share of the standard cells (estimate) | reported | 12.4 of 20.6 mW | 13.3 of 21.9 mW | 14.6 / 15.9 mW on revision B's workload |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| stage balance after routing | spread at most 222.2 / 208.3 ps | 130.3 ps | 107.7 ps | 113.1 ps / 106.4 ps |
| cloned registers recorded | fanout, slack before and after | runs/cloning.rst | runs/dms_1200/cloning.rst | release 1.2's |
| full scan, 16 chains | every chain shifts | 16 of 16 | 16 of 16 | 16 of 16 |
| coverage | 90% lines and branches | 99.4% / 99.2% | 99.4% / 99.2% | 99.4% / 99.2% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| RTL comparison | every item | passes | passes | passes |
| outline and pins | frozen 270.108 x 180.090 um, release 1.3's pins | as frozen, LEF equals release 1.3's | as frozen, LEF equals release 1.3's | as frozen |
| placed cells, spares counted | at most 56,000 | 30,860 | 31,446 | 34,534 / 37,128 |
| placed cells without spares | as above | 29,474 | 29,774 | 32,598 / 35,214 |
| routed cells over the placeable core | none (53% before placement) | 66.3% | 67.0% | 69.53% / 71.61% |
| spare groups and cells | plan: about 55 groups of 22 | 63, 1,386 | 76, 1,672 | 88, 1,936 / 87, 1,914 |
| register to the nearest spare group | at most 25 um | 21.3 um | 21.3 um | 21.3 um / 21.1 um |
| spare groups within 40 um of the next change's ranks | at least 8 | 9 | 8 | 8 |
| DRC (deck's window draw) and LVS | clean | clean | clean | clean |
| clock: mean register insertion at SS | plan's aim 250 ps, missed | 264.9 ps | 263.7 ps | 290.1 ps / 304.0 ps |
| clock: largest register spread in a region at SS | plan's aim 25 ps, missed | 35.3 ps (band) | 36.1 ps (band) | 36.6 ps (east) / 35.5 ps (motion) |
| clock: launch-late skew between units, worst pair | plan's aim 25 ps, missed | 54.2 ps (`u_motion` to `u_blend`) | 41.2 ps (`u_in` to `u_fused_lines`) | 41.9 ps / 61.2 ps |
| hold into the SRAMs at FF, smallest slack and lead | no negative slack | 27.4 ps, lead 30.6 ps | 28.8 ps, lead 36.4 ps | 16.1 ps, lead 29.8 ps and 22.5 ps, lead 15.1 ps |

Every figure of the r52 and r53 columns comes from that run at commit 1e3f13c:
the sign-off command's figures from its whole run, the own figures from `make
signoff`'s checks on the same layout, and the placed setup from the flow's
placement stage of the same build. CI's placed setup is from `.ci/run` on a
clean clone of commit 11234c0, whose placement inputs equal 1e3f13c's. The
release 1.3 column is r40 and r41 at commit 4f50b95; its clock network figures
come from a power run of those layouts on revision B's workload (release
notes, Version 2.0). The clock aims are the plan's, measured by the project's
clock report with its release 1.2 definitions.

Closed in release 2.0: the saturation rule in the RTL with the workload at a
level that its images reach, so that the throughput run and the power activity
exercise it (W1); a spare mix drawn from release 1.3's use (W2); the core
clock without leaf buffers, its gate master per region and its matched ungated
cells (B2, B4), trunks grouped by data flow (B5, whose skew aim stays open),
SRAM clocks from above the spine buffers with hold into the SRAMs at 27.4 and
28.8 ps (B1); the ECO stage on a tree without leaves (B3); a check that the
hand-off LEF keeps release 1.3's pins and outline; a power split of the clock
network.

The records are in runs/ (runs/r44_r49_clock_attempts.rst,
runs/r50_r53_release.rst and runs/r54_r57_eco_revision_b.rst for this
release), the release notes in doc/release_notes.rst, the notes for chip
integration in doc/integration.rst, the review findings with the runs that
cover them in doc/design_review.rst (B1 to B5 and W1, W2 for this release),
and the tools with their versions in tools/README.rst. The sign-off output's
verdicts and items are in runs/r52_signoff_excerpt.txt and
runs/r53_signoff_excerpt.txt, and those of the `--release` runs in
runs/r52_release_excerpt.txt and runs/r53_release_excerpt.txt.

![Spare groups (red) of the release 2.0 layout of dms, run r52, among the macros (grey) and the placed cells (green)](doc/spares.png)

## Open items

* **Clock aims** (`signoff/pending`): mean insertion, spread within a region
  and skew between units miss the plan's aims in both grades (table above).
  The long trunk branches of the upper tree reach the spine buffers 30 to 60
  ps apart, a delay cell at their ends takes 25 to 35 ps whatever its size,
  and the 5% derates leave about 19 ps for units on different trunks. A trunk
  with repeaters down the channels and delay steps made of wire were not
  tried.
* **SRAM leads**: the spine buffers are matched on the global routes after
  the SRAM clocks are set, which raised the registers and left the raw pairs'
  SRAMs up to 103 ps ahead at SS, twice the 50 ps aimed at. Setup into the
  SRAMs is met.
* **Mutants of the rule and probe survivors**: the sign-off draw placed no
  mutant in the saturation rule's own logic; a probe with the draws of seeds
  2 to 5 placed one there each and caught all four, but left 13 survivors
  elsewhere (line port write queues, reset synchronizers, settings bank
  gate, fused lines' clock gate enable, motion east site select, input last
  column), for which no test has been written (doc/verification.rst).
* **Hold margins**: the smallest hold at FF is +12.9 ps in `dms` (the removal
  of `rst_n` at the core reset synchronizer in shift mode; +14.4 ps register
  to register) and +14.7 ps in `dms_1200`, against the 10 ps kept for the
  chip.
* **Spare count above the plan**: 63 and 76 groups instead of about 55.
* **Ring clock**: the ring's reset synchronizer is clocked with the rest of
  the ring, and its removal in shift mode at FF is the block's smallest
  removal slack.
* **Two extractors**: the layout flow's own extraction reads less coupling on
  long clock wires than the one that sign-off runs; the routed repair and the
  ECO stage take sign-off's, and the clock attempts of runs r44 to r49 were
  judged on the flow's.
* **DRC windows**: the deck checks 107 of the die's 532 windows per draw;
  windows that no draw reached are unchecked.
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
    make cases         # regenerate tests/cases of both grades from the model
    make handoff       # the hand-off views and the Python model in build/handoff/
    make eco ECO=NAME  # a metal-only change on the routed base (eco/README.rst); make eco-signoff eco-signoff-checks signs it off
    make power-cases   # power of the use case and idle windows of a routed layout, in build/power/
    make power-gating  # every SRAM clock edge within those windows must come with an access

Each of these takes `GRADE=dms_1200` for the 1.2 GHz grade, which builds in
`build/dms_1200/` and signs off with `signoff/dms_1200.toml`; the default grade
`dms` builds in `build/`. `make signoff SIGNOFF_FLAGS=--record` also writes the
grade's figures to runs/signoff.csv.

`make ci` runs the model and script tests and the four-state reset check, and
for each grade `signoff run --only lock,design,bench,coverage,mutants`, every
testbench run with the transfer assertions bound in (`make bench`), the
layout flow through detailed placement (without the clone stage) followed by
the placed-design and floorplan checks, equivalence of the placed netlist with
the RTL, `signoff run --early` on the placed DEF, the Vt mix and the spare
report. On a clean clone of commit 98d19b4, with an empty HOME and the machine
otherwise idle, it passed in 741 s (739 s on 6028ca9 beside the ECO runs).

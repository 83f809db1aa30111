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

![Routed layout of the 1.125 GHz grade with its spare cells, run r29](doc/layout.png)

![Spare groups (red) of the same layout, among the macros (grey) and the placed cells (green)](doc/spares.png)

## Status

**Release 1.3** is the base layers of release 1.2 (commit 9040b92, each
grade's final DEF checked against runs/base_checksums.tsv) with one change
made on the metal and via masks alone: the motion weight is now also forced
to zero where any of the three long rows of the resampler reaches the
saturation level (eco/saturation_rows, doc/specification.rst). The change
and its flow are at commit 4f50b95, and **both grades are signed off** from
it. Each grade was built from a clean checkout of 4f50b95, in a folder
beside the project's, with `make signoff SIGNOFF_FLAGS=--record`
(`GRADE=dms_1200` for the second), which rebuilds the base, signs it off,
makes the change on it and signs that off, and then `signoff run --release`
on the change's layout. The commits after 4f50b95 add records, documents,
the spare picture's option for a change's spares and a test of the mapping's
slew pass; none of them changes a layout or a sign-off input.

* **`dms` (1.125 GHz)**, run r40: the base ended **SIGNOFF PASS** (28
  checks) and the change **SIGNOFF PASS** (29 checks, the frozen check and
  the goals among them: no base-layer cell added, removed, resized or
  moved), and the own checks of both and `make handoff` of both passed
  (3,005 s for `make signoff`). `signoff run --release` on the change's
  layout also ended **SIGNOFF PASS**, with 30 checks passed, the record check
  among them (1,059 s).
* **`dms_1200` (1.2 GHz)**, run r41: the base ended **SIGNOFF PASS** (28
  checks) and the change **SIGNOFF PASS** (29 checks), and the own checks of
  both and `make handoff` of both passed (2,476 s for `make signoff` after
  `make flow-gds` in the same checkout). `signoff run --release` on the
  change's layout also ended **SIGNOFF PASS**, with 30 checks passed
  (717 s).

The change is mapped onto the grade's spare cells by `scripts/eco_map.py`
(eco/README.rst): eight new registers and one changed register are found by
their simulated next state against the base's netlist, the logic is cut at
the routed nets that already carry its inputs, only the OR is mapped onto
`u_motion.s16_saturated`, and the rest goes through a synthesis restricted
to the spare masters. It takes 177 spares in `dms` and 207 in `dms_1200`,
over about 40 groups up to 179 um from the resampler's ranks. Four tries of
`dms_1200` missed timing or the slew limit before the three row compares
were registered apart at s10 and ORed at s11 (runs/r36_r41_saturation_rows.rst).

The records are in runs/ (runs/r36_r41_saturation_rows.rst for this
release), the release notes in doc/release_notes.rst, the notes for chip
integration in doc/integration.rst, the review findings with the runs that
cover them in doc/design_review.rst (U1 to U3 on the plan of the change, G1
and G2 on the ECO stage), and the tools with their versions in
tools/README.rst. The sign-off output's verdicts and items are in
runs/r40_signoff_excerpt.txt and runs/r41_signoff_excerpt.txt, and those of
the `--release` runs in runs/r40_release_excerpt.txt and
runs/r41_release_excerpt.txt.

![Spares used by release 1.3 (yellow) on the dms layout, run r40](doc/saturation_rows.png)

**RTL freeze** stands at commit 6ed490d, with the two changes for findings R12
and R14 (commits 526f2b0 and c2942b3); releases 1.1 and 1.2 changed no RTL.
The outline is the frozen **270.108 um x 180.090 um = 48,643.7 um2**, where the
netlist sits at 53.05% (`dms`) and 53.23% (`dms_1200`) of the placeable area
(the core less the macros grown by a 2 um halo) before the spare cells.

| target (specification) | limit, `dms` / `dms_1200` | `dms` 1.3, r40 | `dms_1200` 1.3, r41 | release 1.2, r31 / r32 |
|---|---|---|---|---|
| core clock | 888.9 ps / 833.3 ps | constrained | constrained | constrained |
| throughput | 1 pixel per cycle | 1.0 | 1.0 | 1.0 |
| latency, every pixel and setting | fixed, at most 44 (31 locked) | 31 | 31 | 31 |
| placed setup before the tree, the layout's placement | 5% of the period (-44.4 / -41.7 ps) | base layers of 1.2 | base layers of 1.2 | +3.8 ps / +3.5 ps |
| placed setup before the tree, CI's placement | as above | base layers of 1.2 | base layers of 1.2 | +33.0 ps / +27.2 ps |
| setup, func, SS with 5% OCV | no negative slack | +62.9 ps | +14.1 ps | +84.3 ps / +53.5 ps |
| hold, func, FF | no negative slack (10 ps kept for the chip) | +12.5 ps | +11.4 ps | +13.2 ps / +15.0 ps |
| setup and hold, shift (4 ns) | no negative slack | +691.5 / +12.5 ps | +654.8 / +11.4 ps | +691.5 / +13.2 ps and +654.8 / +15.0 ps |
| input and output delay | 355 ps in, 400 ps out | constrained, met | constrained, met | constrained, met |
| SLVT share, spares counted | at most 28% of cells | 8.70% | 10.61% | 8.70% / 10.61% |
| SLVT share without spares | as above | 9.22% | 11.19% | 9.22% / 11.19% |
| static IR drop (estimate) | at most 3% per rail | VDD 1.72%, VSS 1.92% | VDD 2.14%, VSS 1.99% | VDD 1.70%, VSS 1.92% and VDD 2.09%, VSS 1.99% |
| power on the workload (estimate) | none | 79.7 mW | 85.5 mW | 79.6 mW / 85.3 mW |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| stage balance after routing | spread at most 222.2 / 208.3 ps | 113.1 ps | 106.4 ps | 122.4 ps / 107.7 ps |
| cloned registers recorded | fanout, slack before and after | base layers of 1.2 | base layers of 1.2 | runs/cloning.rst / runs/dms_1200/cloning.rst |
| full scan, 16 chains | every chain shifts | 16 of 16 | 16 of 16 | 16 of 16 |
| coverage | 90% lines and branches | 99.4% / 99.2% | 99.4% / 99.2% | 99.4% / 99.2% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| RTL comparison | every item | passes | passes | passes |
| outline | frozen 270.108 x 180.090 um | as frozen, goals pass | as frozen, goals pass | as frozen, goals pass |
| placed cells, spares counted | at most 56,000 | 34,534 | 37,128 | 34,534 / 37,128 |
| placed cells without spares | as above | 32,598 | 35,214 | 32,598 / 35,214 |
| routed cells over the placeable core, spares counted / without | none (53% before placement) | 69.53% / 65.96% | 71.61% / 68.09% | 69.53% / 65.96% and 71.61% / 68.09% |
| spare groups and cells | plan: about 55 groups of 23 | 88, 1,936; 177 in use | 87, 1,914; 207 in use | 88, 1,936 / 87, 1,914 |
| register to the nearest spare group | at most 25 um | 21.3 um | 21.1 um | 21.3 um / 21.1 um |
| spare groups within 40 um of the next change's ranks | at least 8 | 8 | 8 | 8 |
| DRC (deck's window draw) and LVS | clean | clean | clean | clean |
| clock: mean register insertion at SS (aim 250 ps) | plan's aim | tree of 1.2 | tree of 1.2 | 290.1 ps / 304.0 ps |
| clock: largest register spread in a region at SS (aim 25 ps) | plan's aim | tree of 1.2 | tree of 1.2 | 36.6 ps (east) / 35.5 ps (motion) |
| clock: launch-late skew between units, worst pair (aim 25 ps) | plan's aim | 41.9 ps | 61.2 ps | 50.9 ps / 59.4 ps |
| hold into the SRAMs at FF, smallest slack and lead | no negative slack | 16.1 ps (unchanged) | 22.5 ps (unchanged) | 16.1 ps, lead 29.8 ps and 22.5 ps, lead 15.1 ps |

Every figure of the r40 and r41 columns comes from that run at commit
4f50b95: the sign-off command's figures from the whole run of the change's
configuration (`signoff/dms_saturation_rows.toml`,
`signoff/dms_1200_saturation_rows.toml`), the own figures from `make
signoff`'s checks on the change's layout (`make eco-signoff-checks`). The
hold into the SRAMs is the ECO stage's report before and after the change on
one extraction. Figures that a metal-only change cannot move (placement,
cloning, cells, Vt share, the tree) are those of the base layers, which r40
and r41 rebuilt exactly (same final DEF as r29 and r30). The release 1.2
column is r31 and r32 at commit 9040b92, whose placed figures come from the
placement stages of the same flow and CI's from `.ci/run` on commit 351b377.

Closed in release 1.3: the saturation rule over the resampler's rows, made on
metal only in both grades (U1 to U3); the change's own sign-off
configuration per grade, with the patched copy's design file and netlist and
the ports frozen too (G1); a mapping of a functional change onto the spares,
checked by simulation and proved by equivalence, that keeps the spare mix
within reach and the slew limit (G2).

Closed in release 1.2: spare cells in the base layers of both grades, placed
by query with every register within 25 um of a group and at least eight groups
within 40 um of the next change's ranks (E1, T1); a metal-only ECO stage on
the routed base, with its start proven by the base's checksum, markers mended
by rerouting only, used spare flops clocked from their rank's leaf and
stitched into a chain of their own clock, and a name map for the own checks
(T2 to T5), proven on a scratch patch; the routed repair timed on the
extraction that sign-off runs, so that hold at FF keeps 13 ps or more in
sign-off; the block's worst static drop down to 1.92% and 2.09% (E3).

## Open items

* **Clock aims** (E2): the plan's aims for the designed clock (mean insertion
  250 ps, spread 25 ps in a region, launch-late skew 25 ps between units) are
  still not met in either grade (table above). The delay buffers that match
  each branch to the latest one raise every branch to about 290 to 305 ps, and
  the 5% derate on that depth below the common point gives most of the skew.
  Setup is met by Vt, size and placement, as the plan allows.
* **Release 1.3's margins**: the change's longest path holds +14.1 ps of
  setup in `dms_1200` (+62.9 ps in `dms`), and hold at FF is +11.4 ps
  (`dms_1200`) and +12.5 ps (`dms`), the latter on the change's own link from
  the s10 to the s11 flag flop; both keep the 10 ps for the chip, with
  little to spare in `dms_1200`.
* **Spares left for later changes**: release 1.3 used 16 to 22 of the
  AOI22 and 28 to 35 of the OAI22 spares, most of them in the raw 1 channel
  and the band, so a later change there finds fewer of the scarce types
  within reach. The mapping's delay model (load over drive strength) is
  rough and only routed timing judges a change; the slew buffering cannot
  put a buffer in front of pins of the base (a moved D pin), and the mapping
  fails when such a net passes the slew aim.
* **Workload without saturation**: the locked testbench prints the throughput
  figures only for the run named exactly `workload`, so a change's sign-off
  must read the released workload case; its level is now 2,047, above every
  binned sum, so that both rules give the same output, and the workload no
  longer exercises the saturation logic (the other runs do).
* **Spare flops in an ECO**: release 1.3 clocks eight spare flops from leaves
  of their ranks' gates and stitches them into a chain; a spare flop as an
  SRAM launch register was tried only on a development base. A line of fewer
  than four sites is dropped at the input, so the two-site line of the
  horizontal mirror is never driven by the cases.
* **Spare count above the plan**: 88 and 87 groups instead of about 55,
  because the reserve rule needs a group about every 9 um in the 2.35 um wide
  channels, and placement moves registers away from the groups.
* **Hold into the SRAMs** of `dms` fell to 16.1 ps at FF (22.5 ps in release
  1.1), because the worst input's path now meets the 14 ps of hold repair
  without a hold cell; it is the figure that a used spare flop launching into
  an SRAM must respect.
* **Ring clock**: the ring's registers lie further south among the reserve
  groups of the motion channel, so its insertion rose to 291.0 ps (`dms`, from
  230.2 ps); its reset synchronizer's removal in shift mode at FF is +27.1 ps
  (`dms`) and +32.7 ps (`dms_1200`), the block's smallest removal slack.
* **Two extractors**: the layout flow's own extraction reads less coupling on
  long clock wires than the one that sign-off runs (13.4 ps of hold at FF on
  one path of r29a); only the routed repair and the ECO stage take sign-off's.
  Routed setup still moves between runs with small changes of the tree.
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
| `eco/` | metal-only changes on a routed base: release 1.3's saturation change and the scratch changes that proved the stage |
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
    make handoff       # release 1.3's views from the change's layout in build/handoff_saturation_rows/ (HANDOFF_ECO= for the base's in build/handoff/)
    make eco ECO=NAME  # a metal-only change on the routed base (eco/README.rst); make eco-signoff eco-signoff-checks signs it off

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
report. It also applies release 1.3's patch to its copy (`make eco-source`)
and runs `signoff run --only lock,design,bench` on the change's configuration
of each grade. On a clean clone of commit 9f9cd6f, with an empty HOME, it
took 626 s.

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

**Release 1.2** is commit 9040b92, and **both grades are signed off** from
it with spare cells in their base layers, so that the next change can be made
on the metal and via masks alone. Each grade was built from a clean checkout
of it, in a folder beside the project's, with `make signoff
SIGNOFF_FLAGS=--record` (`GRADE=dms_1200` for the second), and then
`signoff run --release` on the same layout. The commits after it add records,
documents and a second scratch change, and one of them (487ad37) corrects the
ECO stage's clock choice for a copied register, which no base layer depends
on.

* **`dms` (1.125 GHz)**: run r31 ended **SIGNOFF PASS** with 28 checks
  passed, among them the locked goals (latency 31 cycles, one pixel per cycle,
  the frozen outline), and the project's own checks (the spare report among
  them) and `make handoff` passed on the same layout (1,087 s for `make
  signoff`). `signoff run --release` on the same layout also ended **SIGNOFF
  PASS**, with 29 checks passed, the record check among them (594 s).
* **`dms_1200` (1.2 GHz)**: run r32 ended **SIGNOFF PASS** with 28 checks
  passed, the locked goals among them, and the own checks and `make handoff`
  passed on the same layout (581 s for `make signoff`, after `make flow-gds`
  in the same checkout). `signoff run --release` on the same layout also
  ended **SIGNOFF PASS**, with 29 checks passed, the record check among them
  (518 s).

Each base rebuilds exactly: the final DEF of r31 and r32 has the SHA-256 of
the first builds r29 and r30 in the project folder (runs/base_checksums.tsv),
and that checksum proves the start of every metal-only change. The
metal-only ECO stage (`make eco ECO=NAME`, eco/README.rst) was proven on the
`dms` base with a scratch patch that keeps the function (a spare buffer taking
three loads of a net and a spare delay cell on a hold path, run r33, not
released): the frozen check, keeping logic, base layers, pins, pin order and
outline, read no cell added, removed, resized or moved, and equivalence, the
RTL comparison, timing at both corners, routing, DRC (three draws) and LVS
passed. A second scratch change (run r34, after the release commit) made a
spare flop a copy of a register, clocked from its original's leaf and
stitched into scan chain 7, and passed the same checks with the release's ECO
configuration (`signoff/dms_eco.toml`), and again through a spare clock gate
(r35); it found the stage taking the wrong gate for a copy, which commit
487ad37 corrected.

The records are in runs/ (runs/r29_r34_spares.rst for this release), the
release notes in doc/release_notes.rst, the notes for chip integration in
doc/integration.rst, the review findings with the runs that cover them in
doc/design_review.rst (E1 to E3 on release 1.1, T1 to T5 on the plan of the
spare cells), and the tools with their versions in tools/README.rst. The
sign-off output's verdicts and items are in runs/r31_signoff_excerpt.txt and
runs/r32_signoff_excerpt.txt.

**RTL freeze** stands at commit 6ed490d, with the two changes for findings R12
and R14 (commits 526f2b0 and c2942b3); releases 1.1 and 1.2 changed no RTL.
The outline is the frozen **270.108 um x 180.090 um = 48,643.7 um2**, where the
netlist sits at 53.05% (`dms`) and 53.23% (`dms_1200`) of the placeable area
(the core less the macros grown by a 2 um halo) before the spare cells.

| target (specification) | limit, `dms` / `dms_1200` | `dms`, r31 (= r29) | `dms_1200`, r32 (= r30) | release 1.1, r27 / r28 |
|---|---|---|---|---|
| core clock | 888.9 ps / 833.3 ps | constrained | constrained | constrained |
| throughput | 1 pixel per cycle | 1.0 | 1.0 | 1.0 / 1.0 |
| latency, every pixel and setting | fixed, at most 44 (31 locked) | 31 | 31 | 31 / 31 |
| placed setup before the tree, the layout's placement | 5% of the period (-44.4 / -41.7 ps) | +3.8 ps | +3.5 ps | +19.6 / -9.5 ps |
| placed setup before the tree, CI's placement | as above | +33.0 ps | +27.2 ps | +18.9 / -5.8 ps |
| setup, func, SS with 5% OCV | no negative slack | +84.3 ps | +53.5 ps | +59.7 / +50.2 ps |
| hold, func, FF | no negative slack (10 ps kept for the chip) | +13.2 ps | +15.0 ps | +14.6 / +14.2 ps |
| setup and hold, shift (4 ns) | no negative slack | +691.5 / +13.2 ps | +654.8 / +15.0 ps | +691.6 / +14.6, +643.4 / +14.2 ps |
| input and output delay | 355 ps in, 400 ps out | constrained, met | constrained, met | met |
| SLVT share, spares counted | at most 28% of cells | 8.70% | 10.61% | 9.82% / 10.89% |
| SLVT share without spares | as above | 9.22% | 11.19% | as above |
| static IR drop (estimate) | at most 3% per rail | VDD 1.70%, VSS 1.92% | VDD 2.09%, VSS 1.99% | VSS 2.65% / 2.54% worst |
| power on the workload (estimate) | none | 79.6 mW | 85.3 mW | 79.3 / 85.4 mW |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| stage balance after routing | spread at most 222.2 / 208.3 ps | 122.4 ps | 107.7 ps | 110.6 / 134.3 ps |
| cloned registers recorded | fanout, slack before and after | runs/cloning.rst | runs/dms_1200/cloning.rst | |
| full scan, 16 chains | every chain shifts | 16 of 16 | 16 of 16 | 16 of 16 |
| coverage | 90% lines and branches | 99.4% / 99.2% | 99.4% / 99.2% | same |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | same |
| RTL comparison | every item | passes | passes | passes |
| outline | frozen 270.108 x 180.090 um | as frozen, goals pass | as frozen, goals pass | as frozen |
| placed cells, spares counted | at most 56,000 | 34,534 | 37,128 | 33,877 / 32,938 |
| placed cells without spares | as above | 32,598 | 35,214 | as above |
| routed cells over the placeable core, spares counted / without | none (53% before placement) | 69.53% / 65.96% | 71.61% / 68.09% | not reported |
| spare groups and cells | plan: about 55 groups of 23 | 88, 1,936 | 87, 1,914 | none |
| register to the nearest spare group | at most 25 um | 21.3 um | 21.1 um | none |
| spare groups within 40 um of the next change's ranks | at least 8 | 8 | 8 | none |
| DRC (deck's window draw) and LVS | clean | clean | clean | clean |
| clock: mean register insertion at SS (aim 250 ps) | plan's aim | 290.1 ps | 304.0 ps | 282.1 / 311.6 ps |
| clock: largest register spread in a region at SS (aim 25 ps) | plan's aim | 36.6 ps (east) | 35.5 ps (motion) | 44.8 / 40.1 ps |
| clock: launch-late skew between units, worst pair (aim 25 ps) | plan's aim | 50.9 ps | 59.4 ps | 49.7 / 57.8 ps |
| hold into the SRAMs at FF, smallest slack and lead | no negative slack | 16.1 ps, lead 29.8 ps | 22.5 ps, lead 15.1 ps | 22.5, 18.5 / 22.4, 19.6 ps |

Every figure of the r31 and r32 columns comes from that run at commit
9040b92, which repeated r29 and r30 exactly (same final DEF): the sign-off
command's figures from its whole run, the own figures from `make signoff`'s
checks on the same layout (`make check-clocks`, `check-macro-hold`,
`check-stages`, `check-vt`, `check-scan`, `check-spares`). The placed figures
come from the placement stages of the same flow; CI's placement, without the
clone stage, is from `.ci/run` on a clean clone of commit 351b377, whose flow
equals 9040b92's. The last column is release 1.1 at commit
7aa9874.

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
* **Spare flops in an ECO**: r34 and r35 proved one spare flop on the
  release base, clocked at a leaf and through a spare clock gate, and
  stitched into a chain; an SRAM launch register and a run of several flops
  were tried only on a development base. The ECO configurations compare with the base's synthesized netlist, so
  a functional change needs its patched RTL synthesized for the equivalence
  check first.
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
| `eco/` | metal-only changes on a routed base: the scratch change that proves the stage |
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
    make eco ECO=NAME  # a metal-only change on the routed base (eco/README.rst); make eco-checks runs the own checks on it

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
report. On a clean clone of commit 351b377, with an empty HOME, it took 503 s.

# Landrail-DMS

Landrail-DMS is the Quad-Bayer staggered-HDR binning demosaic of a phone video
ISP, hardened as one flat ASAP7 hard macro (level and top module `dms`). It
takes one 2x2 same-color cluster of four 10-bit pixels per cycle on its west
edge, bins the long and short exposures, moves both planes to the cluster
center, blends them by a motion-weighted table into 16-bit linear Bayer data,
and demosaics that over a 5x5 window into one RGB pixel of three 16-bit
channels per cycle on its east edge, at 1.125 GHz, with a fixed latency of 31
cycles. Ten fakeram7_2048x39 macros hold four lines of both exposures and four
lines of fused data. Settings arrive on a daisy-chained ring on their own
clock and take effect at start of frame.

![Routed layout, run r9](doc/layout.png)

## Status

**Release 1.0** is commit 0255c87, and it is **signed off**.
`make signoff` from a clean checkout of that commit, with an empty build
folder, rebuilt the block to GDS and ended **SIGNOFF PASS** (29 checks, the
record check among them, which compared its figures with runs/signoff.csv),
and the project's own checks and `make handoff` passed; `signoff run
--release` on the same layout also ended SIGNOFF PASS (run r11,
runs/r10_r11_release.rst). The release notes are in doc/release_notes.rst, the
notes for chip integration in doc/integration.rst, and the tools with their
versions and the step that each runs in tools/README.rst.

The figures below were first measured by run r9 (commit e4c818d), the whole
sign-off of the layout that 1.0 carries, and the release run r11 gave the same
figures (its report differs from r9's only in the simulator's run time). Run
r9 ends **SIGNOFF PASS** with 28 checks passed, among them the locked outline
goals; frozen, antenna, rebuilt, levels, faults and record have nothing to
judge there, since r9 wrote the record that r11 compared against.
`signoff/pending` is empty. The sign-off output's verdicts and items are in
runs/r9_signoff_excerpt.txt and runs/r11_release_excerpt.txt.

Closed since the layout of run r5: a ring reset can no longer load a mix of
values into the staging registers (R14); the two hand-made faults of the
settings fetch are caught by the transfer assertions; placed setup is within
the plan's 5% of the period in both placements (it was -61.2 ps in CI's
placement of r5's commit); the floorplan holds the frozen outline; and every
hand-off view is checked against the layout or the routed block's timing.

**RTL freeze** was declared at commit 6ed490d with the outline below. Two RTL
changes followed it, each for a finding: commit 526f2b0 raises `out_eol` on
the last pixel of a row that a shorter line cuts (R12 in
doc/design_review.rst), and commit c2942b3 keeps a ring reset from loading a
mix of values into the staging registers: the holding registers are no longer
cleared, and the core reads their full mark through a synchronizer of its own
(R14). The outline is held as frozen: **270.108 um x 180.090 um =
48,643.7 um2** (core 1.08 um inside each edge), where the netlist now sits at
53.05% of the placeable area (the core less the macros grown by a 2 um halo).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.0 | bench `workload`, r9 and r11 |
| latency, every pixel and setting | at most 44, fixed | 31 | bench `workload`, r9 and r11 |
| placed setup, func, SS, before the tree: the layout's placement | at least -44 ps (5% of the period) | +19.6 ps | r9 trial, 6eefec6 (runs/r9_sign_off.rst) |
| placed setup, as above: CI's placement (no clone stage) | at least -44 ps | +18.9 ps | r9 trial, 6eefec6 |
| setup, func, SS with 5% OCV | no negative slack | +47.4 ps | sign-off, r9 and r11 |
| hold, func, FF | no negative slack | +6.5 ps | sign-off, r9 and r11 |
| setup and hold, shift (4 ns) | no negative slack | +691.8 / +6.5 ps | sign-off, r9 and r11 |
| input delay, west port | 355 ps | constrained, met | sign-off, r9 and r11 |
| output delay, east port | 400 ps | constrained, met | sign-off, r9 and r11 |
| SLVT share | at most 28% of cells | 10.59% | `make check-vt`, r9 and r11 |
| static IR drop | at most 3% per rail | VDD 1.74%, VSS 1.97% | sign-off, r9 and r11 |
| signal layers | M1 to M7 | M2 to M7 used | sign-off routing, r9 and r11 |
| stage balance after routing | spread at most 222 ps | 148.4 ps | `make check-stages`, r9 and r11 |
| cloned registers recorded | fanout, slack before and after | runs/cloning.rst | r9 and r11 |
| full scan, 16 chains | every chain shifts | 16 of 16 | `make check-scan`, r9 and r11 |
| coverage | 90% lines and branches | 99.4% / 99.2% | sign-off, r9 and r11 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off, r9 and r11 |
| outline | frozen 270.108 x 180.090 um | as frozen, goals pass | sign-off, r9 and r11 |
| utilization, plan's measure | 53% at the outline | 53.05% | floorplan, r9 and r11 |
| placed cells (N_GREEN = 9) | about 28,000 planned, at most 56,000 | 29,274 | sign-off, r9 and r11 |
| DRC | no marker beyond a stock block's | none | sign-off, r9 and r11 |
| LVS | clean | passes | sign-off, r9 and r11 |

The planned size is about 28,000 placed cells at N_GREEN = 9, the largest
accepted value: the requirements' estimate of 50,000 was corrected to the
count measured at the first placements (runs/p1_p2_first_placement.rst), and
no logic was added to reach a size. The runs and their commits are in
runs/README.rst. The placed figures come from the placement stages of the same
flow and outline as r9: the layout continues from the placement with the clone
stage, and CI places without it.

## Open items

* **DRC windows**: the deck checks 107 of the die's 532 windows per draw, so
  markers in the other windows are not counted. Three draws on r9's GDS (the
  default seed, 2 and 3) found none; windows that no draw reached are not
  checked.
* **Surviving mutants**: the five survivors of the sign-off mutant check are
  each argued invisible at the ports and to the transfer assertions, none by
  proof (doc/verification.rst). The two hand-made faults of the settings fetch
  after a core reset now fail the transfer assertion `request_rise` in every
  run, and the first also fails at the ports.
* **Transfer assertions outside the sign-off bench**: the sign-off command
  refuses a bench that reaches inside the design, so the assertions on the
  settings transfer run in `make bench` (and `make ci`) only, and do not count
  in the command's bench, coverage or mutant figures.
* **Crossing timing**: the testbench runs the clock crossings at one phase
  without metastability, so the settings crossing's behaviour when the
  acknowledge and full-mark synchronizers resolve a cycle apart rests on the
  design's argument and the constraints, not on a simulation. The failing case
  of R14 (a second update one edge behind the first) is not simulated.
* **Routed setup** is +47.4 ps, 18.1 ps below r5 and 5.4 ps below the same RTL
  without the placed-timing changes. The worst path crosses two units' gated
  clock branches with the launch clock 49 ps late (runs/r9_sign_off.rst).
* **Clock tree**: built by the tree builder from the north edge with a 30 ps
  skew bound and the SRAM clocks hung 50 ps ahead, not as a hand-placed trunk
  with one branch per channel. The spread between gated branches moves by
  about 25 ps from one placement to the next.
* **Hold at FF** is thin (+6.5 ps, on a scan path into the fused line
  buffer's forwarding registers) and rests on the kit's one set of RC rules.
* **IR drop** is the block's own, fed at its M9 pins; the chip grid's drop
  comes on top (doc/integration.rst). SRAM timing and power rest on the kit's
  typical-only SRAM views and are estimates.
* **North band** is 11.3 um high, not the 24 um first planned for 50,000
  cells, because the design holds about 28,000.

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
    make cases         # regenerate tests/cases from the model
    make handoff       # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in build/handoff/

`make ci` runs the model and script tests, `signoff run signoff/dms.toml
--only lock,design,bench,coverage,mutants`, the four-state reset check, every
testbench run with the transfer assertions bound in (`make bench`), the
layout flow through detailed placement (without the clone stage) followed by
the placed-design and floorplan checks, equivalence of the placed netlist with
the RTL, `signoff run --early` on the placed DEF, and the Vt mix.

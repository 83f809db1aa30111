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

![Routed layout, run r5](doc/layout.png)

## Status

The design is **signed off**. The last whole run of the sign-off command on
the layout (run r5, commit 70a09ff) ends **SIGNOFF PASS**: 28 checks pass, and
frozen, antenna, rebuilt, levels, faults and record have nothing to judge. The
project's own checks (stage balance, Vt mix, clock skew by region, hold into
the macros, scan shift through all 16 chains, the four-state reset check) and
the hand-off views passed on the same layout. `signoff/pending` is empty.
`make signoff` from a clean checkout of commit 86fb880 rebuilt the block to
GDS in 12 min 46 s with the same figures as r5, and gave SIGNOFF PASS with the
record check comparing its figures against runs/signoff.csv; the own checks
passed too. That checkout stood outside the project's folder, where the lock
check found no locked copy to compare and printed N/A; it passes in the
project's folder (run r5). `signoff run --release`, the release bars with
nothing allowed open, also gives SIGNOFF PASS on r5's layout at commit 1052ac8
(29 checks passed, the record check among them).

**RTL freeze** was declared at commit 6ed490d with the outline below. One RTL
change followed it, for a failing case of the second design review (R12 in
doc/design_review.rst): commit 526f2b0 raises `out_eol` on the last pixel of
a row that a shorter line cuts. The outline stays as frozen. The netlist that
entered the floorplan at the freeze held 3,269.6 um2 of standard cells, plus
483.0 um2 added by the scan swap and 298.5 um2 of tap cells, 4,051.1 um2 in
all. At 53% of the placeable area (the core less the macros grown by a 2 um
halo) that needs 7,654 um2, and the 3:2 outline, long side east-west, that
gives it is a die of **270.108 um x 180.090 um = 48,643.7 um2** (core
1.08 um inside each edge). Later RTL changes need a reason from a report, a
review or a failing test.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.0 | bench `workload`, r5 |
| latency, every pixel and setting | at most 44, fixed | 31 | bench `workload`, r5 |
| placed setup, func, SS, before the tree | at least -44 ps (5% of the period) | -61.2 ps (missed) | CI's placement, 70a09ff |
| setup, func, SS with 5% OCV | no negative slack | +65.5 ps | sign-off, r5 |
| hold, func, FF | no negative slack | +5.0 ps | sign-off, r5 |
| setup and hold, shift (4 ns) | no negative slack | +415.8 / +5.0 ps | sign-off, r5 |
| input delay, west port | 355 ps | constrained, met | sign-off, r5 |
| output delay, east port | 400 ps | constrained, met | sign-off, r5 |
| SLVT share | at most 28% of cells | 9.23% | `make check-vt`, r5 |
| static IR drop | at most 3% per rail | VDD 1.52%, VSS 1.97% | sign-off, r5 |
| signal layers | M1 to M7 | M2 to M7 used | sign-off routing, r5 |
| stage balance after routing | spread at most 222 ps | 119.6 ps | `make check-stages`, r5 |
| cloned registers recorded | fanout, slack before and after | runs/cloning.rst | r5 |
| full scan, 16 chains | every chain shifts | 16 of 16 | `make check-scan`, r5 |
| coverage | 90% lines and branches | 99.4% / 99.2% | sign-off, r5 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off, r5 |
| utilization, plan's measure | 53% at the outline | 53.0% | floorplan, r5 |
| placed cells (N_GREEN = 9) | about 28,000 planned, at most 56,000 | 27,262 | sign-off, r5 |
| DRC | no marker beyond a stock block's | none | sign-off, r5 |
| LVS | clean | passes | sign-off, r5 |

The planned size is about 28,000 placed cells at N_GREEN = 9, the largest
accepted value: the requirements' estimate of 50,000 was corrected to the
count measured at the first placements (runs/p1_p2_first_placement.rst), and
no logic was added to reach a size. Figures marked r5 come from the run
of the commit given in runs/README.rst, and the sign-off output's verdicts
and items are in runs/r5_signoff_excerpt.txt.

## Open items

* **DRC windows**: the deck checks 107 of the die's 532 windows, so markers in
  the other windows are not counted. Two more draws of 107 windows on r5's
  GDS (`--only drc` with seeds 2 and 3) found no marker either; the windows
  that no draw reached are not checked.
* **Surviving mutants**: the five survivors of the sign-off mutant check are
  each argued invisible at the ports, none by proof. The one in
  `dms_line_port.sv:110` flips only the enable of an odd port's waiting
  address, which then holds the previous column's address, the same word for
  an odd column. Two hand-made faults of the settings fetch after a core reset
  (no wait for the acknowledge to fall, an acknowledge synchronizer that
  resets low) pass every run, because a second transfer still ends before the
  first accepted cycle. See doc/verification.rst.
* **Clock tree**: built by the tree builder from the north edge with a 30 ps
  skew bound and the SRAM clocks hung 50 ps ahead, not as a hand-placed trunk
  with one branch per channel; its shape follows the sinks in the band and the
  channels.
* **Placed setup before the tree** is -61.2 ps in CI's placement of commit
  70a09ff, beyond the plan's -44 ps (5% of the period), after the one-line
  RTL change of the second review moved the placement (it was -41.7 ps at
  a2f260f). The worst path runs from a window register
  (`u_window.s24_sites`, an SDFHx1 with a 215 ps output slew) into the
  vertical gradient of `u_direction`, and legalization costs it about 18 ps.
  A trial that let repair upsize LVT scan flops reached -48.7 ps and was not
  taken. The routed layout meets setup by 65.5 ps.
* **Hold at FF** is thin (+5.0 ps, on a scan path) and rests on the kit's one
  set of RC rules.
* **IR drop** is the block's own, fed at its M9 pins; the chip grid's drop
  comes on top. SRAM timing and power rest on the kit's typical-only SRAM
  views and are estimates.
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
| `doc/` | specification, interface, physical design, integration, verification, model, design review |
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

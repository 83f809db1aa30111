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

![Placed layout, run p2](doc/layout.png)

## Status

The design is **not signed off**. The RTL, the reference model, the testbench
and the layout flow through detailed placement are in place. The clock tree,
routing, GDS and the first whole sign-off run are open.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.0 | bench `workload`, 0a8cd41 |
| latency, every pixel | at most 44, fixed | 31 | bench `workload`, 0a8cd41 |
| bench runs | all pass | 11 of 11 | sign-off bench check, 0a8cd41 |
| coverage | 90% lines and branches | passes | sign-off coverage check, 75f3672 |
| mutants | 26 of 30, 14 of 20 control | passes (6 survivors listed) | sign-off mutants check, 75f3672 |
| placed setup slack at SS, func | at least -44 ps before the tree | -5.7 ps | p3, 958ba28 |
| placed cells (N_GREEN = 9) | about 50,000 planned | 22,882 | p3, 958ba28 |
| utilization, plan's measure | 53% at the outline | 53.0% | p3, 958ba28 |
| setup and hold, both modes, SS and FF | no negative slack | not routed yet | open |
| SLVT share | at most 28% of cells | not measured yet | open |
| static IR drop | at most 3% per rail | not measured yet | open |
| stage balance after routing | within 25% of the period | not measured yet | open |
| DRC, LVS | clean | not routed yet | open |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rtl/dms.sv` |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | self-checking testbench, its cases, model and script tests |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`) |
| `flow/` | layout stages (Tcl, Python for floorplan and pins) and their settings |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, verification, model, design review |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7
platform of the open flow (`$FLOW_HOME/platforms/asap7`), Verilator, Python 3
with pytest, and the tools named in `tools/README.rst`.

    make ci            # the test command: model tests, sign-off function checks, flow to placement with its checks
    make bench         # every testbench run in the simulator
    make cases         # regenerate tests/cases from the model
    make all           # the layout flow and its reports

CI (`.ci/run`) runs `make ci`: the model tests, `signoff run signoff/dms.toml
--only lock,design,bench,coverage,mutants`, and the layout flow through
detailed placement followed by the placed-design and floorplan checks,
equivalence of the placed netlist with the RTL, and `signoff run --early` on
the placed DEF.

Release notes
=============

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

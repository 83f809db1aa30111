First full pass to GDS
======================

Run r1 took the placed design of run p3 through scan stitching, the clone
stage, the clock tree, repair at SS and FF, global and detailed routing,
fill, a routed ECO round, the final database and the GDS merge, and then
through one whole sign-off run (21 min 54 s). The flow from the floorplan to
the GDS took about 4 minutes on 8 threads.

Timing through the flow
-----------------------

Setup at SS and hold at FF in mode ``func`` (before the tree, hold at SS with
ideal clocks), in ps, from the flow's own reports:

==========================  =======  =========  ======
stage                       WNS      TNS        hold
==========================  =======  =========  ======
placement                   -16.8    -62        -7.8
placement repair            -18.4    -75        +2.9
clone and detailed place    -80.9    -267       +3.0
after the tree              -81.2    -1,667     -29.8
after repair                +4.5     0          +7.0
global route, repaired      +18.4    0          +6.9
routed, extracted           +18.2    0          +2.4
after the ECO               +18.2    0          +9.8
sign-off, whole run         +23.7               +9.1
==========================  =======  =========  ======

The clone stage cost 62 ps before the tree: one copy's shared data input ends
at -81.6 ps. Repair after the tree recovers it. About 6,400 hold cells went
in, most of them on scan paths between neighbours on different clock-gate
branches.

Global routing left no edge short of tracks. The first routing stopped at
834 SRAM pins that the router could not reach, because the macros' 24 nm pins
lay off the M4 tracks; the macros now stand one M4 pitch (48 nm) above the
core edge. Detailed routing ended with no violation.

Sign-off
--------

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, placement, macros, grid, routing, lvs, corners, slack (45 of 45
items), clocks, electrical, constrained, exceptions and goals passed. These
failed::

    crossings    reset/rst_n  ring_rst_n reaches u_ring.u_holding_gate.u_icg.ENA,
                              which is no flip-flop ... and 1070 more
    power, ir    the parasitics do not fit the layout (net
                 u_raw_lines.s7_column\[0\]$_DFF_P__inverter not found)
    drc          rule/M7.W.2 2755, rule/V1.S.3 63, rule/V6.S.1-2-3 38338
    parasitics   10 of 30495 loaded nets have no or partial parasitics
    sdc          scan_in[0] ... no [[timing.port]] gives input_ns in func
    record       runs/signoff.csv has no row for dms

Causes and fixes
----------------

* Crossings: synthesis folded the reset synchronizers' test-mode bypass
  (``test_mode ? reset_n_in : second_stage``) into OA222 gates together with
  other logic, so the raw resets still reached 1,073 loads structurally with
  ``test_mode`` held low. The bypass is now built from kit gates in the RTL,
  which synthesis keeps, so the held ``test_mode`` makes the bypass gate a
  constant.
* Parasitics, power and drop: the clone stage named its copies with
  unescaped brackets, which the DEF and SPEF read as a bus index. Copies are
  now named after the escaped original.
* DRC: the grid's via stacks drew M7 wider than 640 nm and V6 cuts 34 nm
  apart. The stacks now keep the least M7 width and a 114 nm cut pitch. V1.S.3
  remained (67 markers after the fix) where the router's pin vias meet the
  grid's V1 arrays.
* SDC: the scan ports had no port budget in ``func``. The configuration now
  gives them the budgets that the functional SDC sets for the domain that each
  chain serves.
* Drop: after the grid change VSS read 3.40% against 3%. Two strap pairs over
  each SRAM brought it to 2.65%.

The whole sign-off was not run again on r1 after these fixes. Run r2 carries
them all.

The recovery stage's Vt pass in dms, runs r78 to r78b
=====================================================

In release 3.0 the recovery stage takes the SLVT to LVT swaps of ``dms`` back as a whole, because
after the pass 16 pins stayed under the stage's rule that no change on or beside their paths
explained (runs/r59_r67_revision_c.rst, runs/r68_r69_release.rst). Only its 1,177 lower drives
stand in the release. The stage has no setting that turns the pass off: it always makes the pass
and takes it back when pins remain.

The stage was run again on r74's routed database (``16_route.odb``, its DEF and the extraction
``16_recover_in.spef`` that the stage reads), copied into a build folder of its own beside the
project's, from a clone of commit f34d40f, whose recovery stage and constraints are those of
9221f40. The stage's scripts ran in the order and with the settings of ``flow/flow.mk``, at 4
threads, with
runs/r78_recover_trace.patch applied to ``flow/recover.tcl``. The patch writes, at each round of
the check after a pass, the failing pins with their slacks and the changed cells, and from round 3
on ``report_checks -through`` each pin in the pass's state and again with every change taken back,
at full clock expansion. With only its folder set, the stage runs as released:

=================================  ===========================================================
setting                            effect
=================================  ===========================================================
``RECOVER_TRACE_DIR``              folder of the trace, needed
``RECOVER_TRACE_STOP``             the stage ends after the Vt pass
``RECOVER_TRACE_SIDE``             round 4 takes back, in place of the fanout, the changed cells
                                   on the nets that the cells of each failing pin's worst path
                                   touch (``1``) or in the side cones of that path (``cone``)
``RECOVER_TRACE_SETUP_TOLERANCE``  setup loss in ps that the check after a pass lets pass
                                   (released: 0.001)
=================================  ===========================================================

Run r78 traced the stage as released and stopped after the Vt pass. Its log repeats r74's line for
line::

    recover: vt pass, 133 pins fail, 5 changed cells taken back
    recover: vt pass, 82 pins fail, 10 changed cells taken back
    recover: vt pass, 16 pins fail, 0 changed cells taken back
    recover: vt pass, 16 pins fail, 52 changed cells taken back
    recover: vt pass leaves 137 pins under the rule, such as _25463_/A, so the pass is taken back
    recover: vt pass, 0 of 2001 changes kept, worst setup 53.4 ps, 24 s

The 16 pins
-----------

After a pass the stage holds every pin against the start. A pin that had setup at SS of at least
the guard band (44.4 ps) fails if it ends under the floor (64.4 ps, the band and the 20 ps route
margin) and lost more than 1 fs. Hold at FF has a tolerance of 0.5 ps. Each round takes back the
changed cells that it finds for the failing pins: on the pins (round 1), on the nets of their
fanin (rounds 2 and 3), and in their fanout (round 4).

All 16 pins of rounds 3 and 4 fail on setup at SS, and none on hold (their hold at FF moved by
0.05 ps at most). Each started between 56.5 and 60.1 ps and lost exactly 0.194 ps. They lie on the
paths from ``u_window.s24_sites[5][1]`` and ``u_window.s24_sites[8][2]`` to
``u_direction.s25_green_v[16]``, the endpoint of r74's worst setup path at sign-off. Twelve are
pins of the cells at the head of those paths (``_25478_`` to ``_25490_`` and ``rebuffer7874``), two
are the clock and output pins of ``u_window.s24_sites[8][2]``, and two those of the clock gate
that clocks it, ``u_window.u_clock_gate.u_icg_tap7_2_7``. The pins further down the paths do not
fail, because their worst path there is another one, at 54.25 ps, which did not move.

The two reports of each of the 14 pins that a path can be reported through (the clock gate's
pins are not) show the same cells, none of them changed, and the same launch and capture clock
paths to the fs. The arrival first moves at ``_25515_/CON``, whose slew rises while
the delay of the arc from ``CI``, the path's input, stays the same. A cell's output slew is the
worst over its arcs, so it now comes from a side input, whose drivers (``_25510_``, XOR2x2, and
``rebuffer4919``, INVx1) the pass had swapped. The largest step is at ``_25717_``, whose input slew
comes from ``_25714_`` and thus from its other input, driven by the swapped ``_25712_`` (AO32x1).
From the report of ``_25479_/SN`` (fanout, capacitance in fF, slew, delay and time in ps), with
every change taken back::

     1    1.926   65.254   33.258  617.162 ^ _25515_/CON (FAx1_ASAP7_75t_SL)
     3    1.877   15.551    9.147  991.754 v _25714_/Y (NAND2x2_ASAP7_75t_SL)
                  15.553    0.097  991.851 v _25717_/C (AND3x1_ASAP7_75t_SL)
     2    1.174   13.478   19.355 1011.206 v _25717_/Y (AND3x1_ASAP7_75t_SL)
                                  1032.249   data arrival time
                                    56.499   slack (MET)

and in the pass's state::

     1    1.926   65.446   33.258  617.162 ^ _25515_/CON (FAx1_ASAP7_75t_SL)
     3    1.855   16.340    9.092  991.731 v _25714_/Y (NAND2x2_ASAP7_75t_SL)
                  16.342    0.097  991.827 v _25717_/C (AND3x1_ASAP7_75t_SL)
     2    1.174   13.590   19.546 1011.373 v _25717_/Y (AND3x1_ASAP7_75t_SL)
                                  1032.435   data arrival time
                                    56.306   slack (MET)

The steps add 0.186 ps of arrival at the endpoint, and the slower slew at its D pin 0.008 ps of
setup time.

The rest was ruled out. No clock cell, clock gate or register is among the 1,331 changed cells,
since the stage never takes them, and the clock paths are equal. The pins fail inside the stage,
before the routed repair pads any hold. Only the SS corner is involved. Every one of the 63 SLVT
masters of the layout has an LVT twin. Swapped loads on the paths' own nets lower their
capacitance (``_25713_``'s output, 2.847 to 2.825 fF), which speeds the path.

Cause
-----

The fault is the stage's. The cells that slow these paths feed side inputs of cells downstream of
the failing pins: they lie in the fanin of those cells' other inputs, which is neither the failing
pins' fanin nor their fanout, so no round of the check can find them, and the whole pass is taken
back for 0.194 ps on paths 12 ps above the band. Round 4 then makes it worse. Putting 52 cells of
the fanout back to SLVT changes their input capacitance once more, and 137 pins fail after it,
among them pins that had not failed before (``_25463_/A``, 84.9 ps at the start and 63.9 ps after
the round).

Taking back the changed cells on the nets that the paths' cells touch was not enough. With those
36 cells as round 4 (r78 again with ``RECOVER_TRACE_SIDE=1``), the 16 pins still lost 0.055 ps
and 127 pins failed, since a slew comes through any depth of a side input's fanin.

Fix
---

The flow of ``dms`` and ``dms_1200`` stays as released. For a level whose recovery stage relies on
the Vt pass, round 4 should take back the changed cells in the whole fanin of the inputs off the
path of every cell on the worst path through each failing pin (the side cones), in place of the
fanout. Run r78a is the stage with that round alone changed, followed by its check and by the fill
and routed repair stages as released. Its round 4 took back 85 cells, after which the 16 pins kept
0.146 ps more than at the start and no pin failed, so the pass kept 1,246 of its 2,001 swaps::

    recover: vt pass, 16 pins fail, 85 changed cells taken back
    trace: round 4, setup losses of the 16 pins: -0.146
    recover: vt pass, 1246 of 2001 changes kept, worst setup 53.5 ps, 20 s

Run r78b gave the setup side of the check the hold side's tolerance of 0.5 ps instead, with no
change to the rounds. Its pass kept 1,341 swaps after round 1 had taken back 5 cells for 51 pins
that had lost 23.7 to 31.1 ps. That tolerance also lets smaller losses pass unseen on paths
between the band and the floor, so the side cones are the fix to take. The stage's own check, which
holds every path above the band, passed in both runs:

=========================================  =================  =================  =================
figure                                     r74, as released   r78a, side cones   r78b, 0.5 ps
                                                                                 setup tolerance
=========================================  =================  =================  =================
Vt pass, swaps kept of 2,001               0 (taken back)     1,246              1,341
changes: Vt, size, both                    0, 1,177, 0        789, 954, 131      967, 981, 136
setup at SS, stage check, before / after   53.4 / 52.9 ps     53.4 / 53.1 ps     53.4 / 53.1 ps
hold at FF after the stage                 -30.6 ps           -29.6 ps           -29.6 ps
hold under 10 ps, endpoints (278 before)   300 of 20,961      295                294
standard cells, workload, TT               19.765 to 19.555   19.765 to 19.520   19.765 to 19.506
                                           mW (-1.06%)        mW (-1.24%)        mW (-1.31%)
standard-cell leakage, SS 100 C            448.4 to 434.0     448.4 to 403.0     448.4 to 396.1
                                           uW (-3.2%)         uW (-10.1%)        uW (-11.7%)
the stage's check                          PASS               PASS               PASS
setup after the routed repair (flow)       +36.7 ps           +40.5 ps           +39.1 ps
hold after the routed repair (flow)        +15.2 ps           +15.2 ps           +15.0 ps
cells after the routed repair              30,581             30,558             30,555
SLVT share after the routed repair         7.5%               4.5%               3.9%
=========================================  =================  =================  =================

The power is the stage's record taken on r74's sign-off activity, as in runs/r68_r69_release.rst,
whose figures the r74 column repeats. The counts and shares are the flow's own stage figures. In
both runs the worst path after the routed repair is ``u_window.s24_sites[5][1]`` to
``u_direction.s25_green_v[16]`` (r74's sign-off worst path), and none of its 29 cells was changed
by the stage. The router left no marker after the stage or the repair.

What was not checked
--------------------

Neither r78a nor r78b went on to the final database, the GDS or the sign-off, so their setup and
hold stand in the flow's timing only, and DRC, LVS, equivalence and the power of the whole block
were not run. Only ``dms`` was traced. In ``dms_1200`` the pass kept its swaps in release 3.0, and
the side-cone round was not run there. The size passes of r78a and r78b went through the same check
and were not looked at apart. The runs took 34 s (r78, to the end of the Vt pass), and 473 s and
527 s for the whole stage with its check (r78a, r78b) and about a minute for fill and the routed
repair, at 4 threads beside other runs.

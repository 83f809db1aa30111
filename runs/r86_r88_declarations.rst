Runs r86 to r88: both grades and the derivative rebuilt after the declaration order fix
========================================================================================

Commit cd7fe98 declares ``queue_busy`` in ``dms_raw_lines`` and ``dms_fused_lines`` ahead of the
clock gate whose enable reads it. Yosys's SystemVerilog front end had refused both units with
"identifier 'queue_busy' used before its declaration" (IEEE 1800-2017, section 6.5), while the
simulator and the team's synthesis accept the code. ``make check-declarations`` now reads the RTL
of every grade in CI and fails on that error, and on the RTL before cd7fe98 it fails on exactly
these two lines. Commit df4f2f9 adds the exposure multiply's ranks, motion s12 and s14, to the stage
report.

The change of declaration order changes no logic. Synthesis of both grades gives netlists that are
byte for byte those of the RTL before cd7fe98 (SHA-256 ``7f86c640...`` for ``dms`` and
``f1578d82...`` for ``dms_1200``), and ``make flow-equiv-netlist`` proves the present RTL equal to
each of those netlists. The same target fails on a copy of the ``dms`` netlist in which one AND gate
of the core reset synchronizer is an OR gate. Since the rebuilt DEFs below are the released ones,
the sign-off command's checks in r86 and r87 also tie the released routed netlists to the present
RTL: its equivalence check proves each routed netlist equal to the synthesized one (6 of 6 items),
and its RTL check passes the synthesized netlist against the RTL (7 of 7 items), with 80 of its
20,779 compare points in ``dms`` resting on 64 random runs rather than a proof. The proof of the
whole netlist is ``make flow-equiv-netlist`` above.

Runs
----

Runs r86 (``dms``) and r87 (``dms_1200``) built both grades from a clean clone of df4f2f9 in a
folder beside the project's, with ``make flow-gds`` side by side and then ``make signoff
SIGNOFF_FLAGS=--record`` one grade after the other, so that one sign-off command ran at a time. Run
r88 built ``dms_w`` in the same clone with ``make flow-gds GRADE=dms_w`` and its hand-off SPEF, for
its stage report. Each final DEF is byte for byte the released one::

    a61dad83aa1f810f3590b33c43915bcbd88dbc8dc40fb07b0793c23c15432273  r86-build/flow/final/dms.def           (r68, release 3.0)
    1298d104823c43856613ee505bd553977d3c88686f438459ab772ec171d10cff  r86-build/dms_1200/flow/final/dms.def  (r69, release 3.0)
    dfa3c532daa9c3c25a2456eaf7bc6027783498743997b08003c89f7dda93f9dc  r86-build/dms_w/flow/final/dms.def     (r83 and r85)

=======================================  =====================  =====================  ================
step                                     ``dms``, r86           ``dms_1200``, r87      ``dms_w``, r88
=======================================  =====================  =====================  ================
layout flow to GDS (sum of the stages)   238 s                  255 s                  418 s
whole sign-off                           SIGNOFF PASS, 28       SIGNOFF PASS, 28       not run
setup, func, SS                          +54.6 ps               +58.9 ps               (r85: +67.4 ps)
hold, func, FF                           +14.8 ps               +15.1 ps               (r85: +14.4 ps)
static IR drop, VDD and VSS              1.67%, 1.80%           1.70%, 2.61%           (r85: 1.38%, 1.71%)
own checks, hand-off, power runs         every one passed       every one passed       stage report only
=======================================  =====================  =====================  ================

The sign-off command's items equal those of r74 and r75, and ``--record`` wrote the same figures
to runs/signoff.csv, which therefore did not change. The power runs gave r74's and r75's figures:
the power that the views give is 47.445 mW in the use case and 3.964 mW idle in ``dms``, 48.016
and 4.211 mW in ``dms_1200``, and the gating check passed in both. The excerpts are in
runs/r86_signoff_excerpt.txt and runs/r87_signoff_excerpt.txt. The derivative's RTL did not change
and its DEF is r85's, so its sign-off was not run again.

Stage report
------------

The report now has 16 rows. The two new ranks lie within the spread of the others in every grade,
so the slowest and fastest stages and the spread are unchanged::

    grade      s12 delay  s12 below slowest  s14 delay  s14 below slowest  spread (allowed)
    dms        753.5 ps   38.5 ps            777.1 ps   14.9 ps            101.7 ps (222.2)
    dms_1200   664.5 ps   74.7 ps            701.0 ps   38.2 ps            111.2 ps (208.3)
    dms_w      754.6 ps   15.1 ps            765.5 ps    4.2 ps             91.8 ps (222.2)

The worst path into s14 runs from the resampler's s11 registers through the exposure multiply and
the mirror's tap multiplexer. The reports stand in runs/stage_report.txt,
runs/dms_1200/stage_report.txt and, for the first time, runs/dms_w/stage_report.txt, each written by
``make check-stages RECORD=1`` on the routed layout with its hand-off SPEF.

Reset edges
-----------

``make check-reset-edges`` (commit 8005bf5) was run on the three layouts from the project's folder.
It takes each reset's fall at a clock edge at the port and times it through the synchronizer's
clear pins into the output registers and their clock gates, captured one period later, at SS with
the derates and the hand-off SPEF::

    grade     reset       port to synchronizer output  synchronized reset slack  fall slack  endpoint
    dms       rst_n       341.3 ps                     192.3 ps                  +232.1 ps   u_out.s31_red[12]/D
    dms       ring_rst_n  342.3 ps                     9298.3 ps                 +9293.7 ps  u_ring.u_ring_gate.u_icg/ENA
    dms_1200  rst_n       339.5 ps                     290.2 ps                  +347.6 ps   u_out.s31_green[3]/D
    dms_1200  ring_rst_n  341.6 ps                     9028.3 ps                 +9076.3 ps  u_ring.u_ring_gate.u_icg/ENA
    dms_w     rst_n       379.5 ps                     93.6 ps                   +104.9 ps   u_out.u_clock_gate.u_icg_tap5_1_1/ENA
    dms_w     ring_rst_n  418.1 ps                     9151.9 ps                 +9086.2 ps  u_ring.u_ring_gate.u_icg/ENA

Every output is therefore low from the second edge after its reset falls, as the interface now
says. The simpler test, the synchronized reset's own setup slack against the delay from the port to
the synchronizer's output, does not hold for ``rst_n`` (192.3 ps against 341.3 ps in ``dms``),
because it leaves out that the clocked launch reaches the synchronizer's output only after the
clock tree's latency and the flop's clock-to-output (about 365 ps after the edge in ``dms``), later
than the fall does. The fall's own path is timed for that reason. The claim of the first edge fails
on every layout, as it must.

What was not run
----------------

``signoff run --release`` was not run, since no release is made. The derivative's whole sign-off
and its power runs were not run again, because its RTL and DEF are r85's.

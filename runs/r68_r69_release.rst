Runs r68 and r69: release 3.0, revision C of both grades
========================================================

Both grades were built from clean clones of commit 2f94031 in folders beside the project's,
``dms`` (r68) with ``make signoff SIGNOFF_FLAGS=--record`` and ``dms_1200`` (r69) with ``make
flow-gds GRADE=dms_1200`` followed by ``make signoff GRADE=dms_1200 SIGNOFF_FLAGS=--record`` once
r68's sign-off had ended, so that one whole sign-off ran at a time. The flows took 544 s and 695
s side by side, and ``make signoff`` of r69 1,589 s after its flow.

Both sign-offs ended SIGNOFF PASS with 28 checks (runs/r68_signoff_excerpt.txt,
runs/r69_signoff_excerpt.txt). Every own check passed in both runs except the scan shift check,
which stopped on ``no model for ICGx3_ASAP7_75t_L``: the models file built the gate masters from a
text macro, which the check's netlist reader does not expand. In r69 the power runs also stopped,
since they looked for the sign-off's output under ``build/dms_1200/``. Commit 03c0e15 writes the
models as plain modules and 9221f40 points the power runs at ``build/signoff/GRADE``. Neither
changes an input of the layout or of the sign-off command, so from clean clones of 9221f40 on the
same build folders the scan shift check ran again in both grades and passed (16 chains, 647
shifts, the cut chain fails as it must), and the power runs and ``signoff run --release`` were
started in both grades.

* ``dms``, r68: ``--release`` SIGNOFF PASS, 29 checks passed with the record check (1,041 s,
  runs/r68_release_excerpt.txt).
* ``dms_1200``, r69: ``--release`` was still running, past its power check, when the machine was
  shut down, and the build folders of both runs were lost with it.

The final DEFs equal those of the development builds of the same code (SHA-256 a61dad83... for
``dms``, 1298d104... for ``dms_1200``) and stand in runs/base_checksums.tsv.

Figures against release 2.0
---------------------------

=============================================  ================  ================  ===============
figure                                         ``dms`` r68       ``dms_1200`` r69  2.0 r52 / r53
=============================================  ================  ================  ===============
setup, func, SS (sign-off)                     +54.6 ps          +58.9 ps          +80.8 / +59.9
hold, func, FF (sign-off)                      +14.8 ps          +15.1 ps          +14.4 / +14.7
setup, shift, SS                               +667.6 ps         +601.2 ps         +683.8 / +629.1
hold, shift, FF (smallest, removal apart)      +14.8 ps          +14.9 ps          +12.9 / +14.7
removal of ``ring_rst_n``, shift, FF           +34.9 ps          +28.1 ps          reported
static IR drop, VDD / VSS                      1.67 / 1.80%      1.70 / 2.61%      2.09 / 2.06,
                                                                                   1.86 / 1.83%
workload power, total (sign-off)               75.64 mW          80.99 mW          77.32 / 82.37
SRAM views on the workload                     30.83 mW          32.80 mW          31.73 / 33.78
standard cells on the workload                 19.82 mW          21.49 mW          20.60 / 21.90
clock cells (power split)                      4.57 mW           4.98 mW           4.84 / 5.17
registers' clock pins (power split)            7.56 mW           8.11 mW           7.60 / 8.13
rest of the standard cells                     7.68 mW           8.40 mW           8.16 / 8.60
placed cells, spares counted                   30,903            31,614            30,860 / 31,446
SLVT share                                     7.40%             5.31%             10.85 / 11.28%
stage spread                                   101.7 ps          111.2 ps          130.3 / 107.7
spare groups, farthest register                71, 21.3 um       71, 21.2 um       63 / 76
hold into the SRAMs at FF, smallest            +27.3 ps          +30.2 ps          +27.4 / +28.8
clock mean insertion at SS                     253.4 ps          268.8 ps          264.9 / 263.7
largest spread in a region (band)              49.5 ps           40.0 ps           35.3 / 36.1
launch-late skew, worst pair                   60.3 ps           44.6 ps           54.2 / 41.2
=============================================  ================  ================  ===============

The release 2.0 split of the workload power is that of ``make power-split`` on r52 and r53.

Worst paths and pairs
~~~~~~~~~~~~~~~~~~~~~

``dms``'s worst setup path at SS is ``u_window.s24_sites[5][1]`` to
``u_direction.s25_green_v[16]`` (+54.6 ps), the slowest stage of the stage report (s25, 792.0
ps). The clock report's worst pair of units is ``u_fused_lines`` to ``u_window`` (60.3 ps), so the
worst path no longer runs across the worst pair, as it did in r52 (``u_motion`` to ``u_blend``).
In ``dms_1200`` the worst path is ``u_motion.s17_long[10]`` to ``u_blend.s18_long_product[18]``
(+58.9 ps) and the worst pair ``u_raw_lines`` to ``u_vresample`` (44.6 ps).

SRAM clock gates
~~~~~~~~~~~~~~~~

All ten gates take the root net through their feed buffer in both grades. The table gives each
SRAM's lead at SS over its earliest launch register (clock report), its lead at FF over the
register of its smallest hold, and that hold into the macro at FF (macro hold report), in ps:

=======================  =======  =======  =======  =======  =======  =======
macro                    r68 SS   r68 FF   r68      r69 SS   r69 FF   r69
                         lead     lead     hold     lead     lead     hold
=======================  =======  =======  =======  =======  =======  =======
raw pair 0, even         73.1     54.4     31.0     87.7     60.8     38.0
raw pair 0, odd          73.8     53.6     30.0     88.7     66.5     38.2
raw pair 1, even         75.2     51.2     27.4     92.4     64.1     35.8
raw pair 1, odd          76.9     53.3     27.3     91.6     64.3     37.0
raw pair 2, even         83.8     61.4     31.5     95.1     65.8     38.3
raw pair 2, odd          86.4     60.3     32.6     98.8     69.3     38.9
fused pair 0, even       70.0     55.6     30.6     73.6     55.4     30.2
fused pair 0, odd        96.7     82.0     50.2     82.6     56.5     33.7
fused pair 1, even       57.5     57.1     27.9     69.5     66.5     32.7
fused pair 1, odd        58.9     56.7     27.8     84.7     65.3     32.6
=======================  =======  =======  =======  =======  =======  =======

Setup into the macros stays over 500 ps. The gates' enables keep 420 to 583 ps of setup at SS and
103 to 181 ps of hold at FF in ``dms`` (flow timing of the same layout).

Recovery stage
~~~~~~~~~~~~~~

The stage's record, with its power taken again on each run's own sign-off activity (the clean
build has no activity when the stage runs, so its own record counts every pin at the default
rate):

=========================================  =================  =================
figure                                     ``dms`` r68        ``dms_1200`` r69
=========================================  =================  =================
Vt swaps, SLVT to LVT                      0 (pass taken      1,672
                                           back)
lower drives                               1,177              1,211
both                                       0                  266
ends under 20 ps of hold kept with fanin   1,231, 5,082       803, 3,746
                                           cells              cells
worst setup at SS before and after         53.4, 52.9 ps      61.9, 58.6 ps
standard cells at the stage, workload      19.765 to 19.555   21.608 to 21.239
                                           mW (-1.06%)        mW (-1.71%)
standard-cell leakage at SS, 100 C         448.4 to 434.0     532.1 to 433.8
                                           uW (-3.2%)         uW (-18.5%)
setup after the routed repair (flow)       +36.7 ps           +43.2 ps
=========================================  =================  =================

In ``dms`` the Vt pass left 16 pins failing that no change on or beside their paths explained, so
the whole pass was taken back, and the leakage gain is small. The largest lower drives were
INVx2 to INVx1, BUFx12f to BUFx6f and SDFHx2 to SDFHx1. Setup after the routed repair in ``dms``
(+36.7 ps in the flow's timing, +54.6 ps at sign-off) lies under the guard band in the flow's
timing on a path that the stage did not touch.

Power of the use case and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power runs of the use case and idle on r68's layout had not ended, and those of r69 had not
ended either, when the build folders were lost. They were run in runs r74 and r75, whose layouts
are byte for byte r68's and r69's (runs/r74_r75_release.rst).

What was not run
~~~~~~~~~~~~~~~~

Neither the power runs nor r69's ``--release`` run ended here (runs r74 and r75 repeat them).
The ECO stage was proven on ``dms`` alone (runs/r70_r73_eco_revision_c.rst).

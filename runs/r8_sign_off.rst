Sixth whole sign-off, on a widened die
======================================

Run r8 is the whole sign-off of commit 523c1ea: the ring reset change of r6,
the scan flop sizing and cloning of r7a, and the 30 ps setup margin behind the
tree. It was built from a clean checkout with ``make flow-gds`` (121 s) and
judged with ``signoff run signoff/dms.toml --record`` (839 s). It failed::

    FAIL  routing      5 of 6 items passed, 398 s
            fail rules/Cut_Short/V1: 3 ... _09862_ and obstruction: at 234.774 22.365 um, ...
    FAIL  ir           1 of 2 items passed, 567 s
            fail drop/VSS: 3.1126 % (at most 3), 21.8 mV at clkbuf_2_3__f__07025_ (268.542, 85.86)
    FAIL  goals        4 of 6 items passed, 0 s
            fail die_area_um2/max: 48653 (at most 48644)
            fail die_width_um/max: 270.16 (at most 270.12)
    SIGNOFF FAIL dms (not signed off): 25 passed; failed: routing, ir, goals

Cause
-----

The floorplan script still solved the outline from the synthesized cell
list. The ring reset change added two flops and took the reset from 171
others, and the solution moved from 270.108 to 270.162 um, one site wider than
the frozen outline. Every run from r6 on had that die. The locked goals reject
it, and the wider die also moved every region and strap by a fraction of a
site. In r8 three router V1 cuts then fell into the grid's V1 keepouts beside
the rail via ends, and the VSS drop at the east edge of the east strip rose
to 3.11%, at a clock tree buffer beside the output registers. The cause of
that drop was not traced further than the outline, since the frozen outline
removes it.

Fix
---

Since RTL freeze the die height is a setting (``FP_DIE_HEIGHT``, commit
6eefec6), so the floorplan holds the frozen 270.108 x 180.090 um outline and
reports the utilization that it gives (53.05%). The same flow at that outline
(run r9) passes routing and gives VDD 1.74% and VSS 1.97% in the sign-off
command's power and IR checks.

================================  ============  ============
figure                            r8            r9 trial
================================  ============  ============
die (um)                          270.162       270.108
                                  x 180.090     x 180.090
sign-off setup, func SS (ps)      +56.5         +47.4
sign-off hold, func FF (ps)       +6.9          +6.5
V1 cut shorts with obstructions   3             0
IR drop VDD / VSS (%)             2.37 / 3.11   1.74 / 1.97
power on the workload (mW)        77.2          77.1
================================  ============  ============

The r9 trial column comes from ``--only slack,electrical,routing`` and
``--only power,ir`` on the same commit's layout, ahead of its whole sign-off.
The figures that r8 wrote with ``--record`` were not kept.

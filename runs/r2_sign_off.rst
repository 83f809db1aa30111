Second whole sign-off
=====================

Run r2 rebuilt the block from the RTL with the shared line-buffer port
module and the reset bypass built from kit gates, and carried every fix of
run r1 (runs/r1_first_full_pass.rst). The flow from synthesis to the GDS
took 2 min 35 s, and the whole sign-off 15 min 5 s, with ``--record``.

Verdict excerpt::

    PASS  crossings    6 of 7 items passed   (the 7th: a pending row with nothing under it)
    PASS  slack        45 of 45 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/V1.S.3: 73 of 'Min. corner-to-corner spacing between two V1
          instances, both without a 5 nm M2 end-cap : 30nm'
    SIGNOFF FAIL dms (not signed off): 26 passed; failed: crossings, record;
          open: drc

Crossings and record failed only on pending rows that had nothing left under
them. Both rows were removed, which leaves drc as the one open check.

================================  ============  ============
figure                            r1            r2
================================  ============  ============
setup slack, func SS (ps)         +23.7         +31.6
hold slack, func FF (ps)          +9.1          +6.6
setup slack, shift SS (ps)        +422.6        +434.1
clock skew (ps)                   46.1          47.0
port skew (ps)                    22.4          30.5
clock slew at TT (ps)             26.9          27.9
placed cells                      29,112        29,293
IR drop VDD / VSS (%)             not run       1.80 / 2.93
power on the workload (mW)        not run       76.8
DRC markers (non-stock rules)     41,156        73
router violations                 0             0
================================  ============  ============

The worst setup path runs from the window's mirrored sites to the center
green sums of the direction unit (u_window.s24_sites to
u_direction.s25_green_v). The worst hold path is a scan link between two
launch registers of a raw pair. VSS drop is the closest figure to its limit
(2.93% against 3%), at the east strip.

The project's own checks on this layout: the stage report with extracted
parasitics gave a spread of 115.6 ps against the 222.2 ps allowed (slowest
direction s25 at 790.0 ps, fastest resampler s11 at 674.4 ps); SLVT was
11.24% of cells; hold into the macros at FF was at least 14.7 ps with no SLVT
launch register; the hand-off views passed their checks. The scan shift
check failed: the clone stage, which ran after stitching, had left its 20
register copies out of every chain. Cloning now runs on the global placement
ahead of stitching, and every copy joins a chain.

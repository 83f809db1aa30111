Third whole sign-off
====================

Run r3 changed the flow in two places after run r2
(runs/r2_sign_off.rst): the clone stage now runs on the global placement
ahead of scan stitching, and the power grid puts V1 keepouts over both ends
of every rail via row. The RTL is that of r2. The flow from synthesis to the
GDS took about 2 minutes and the whole sign-off 12 min 10 s, with
``--record``.

Verdict excerpt::

    PASS  crossings    6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/V1.S.3: 22 of 'Min. corner-to-corner spacing between two V1
          instances, both without a 5 nm M2 end-cap : 30nm'
    SIGNOFF OPEN dms (not signed off): 27 passed; open: drc

================================  ============  ============
figure                            r2            r3
================================  ============  ============
setup slack, func SS (ps)         +31.6         +44.3
hold slack, func FF (ps)          +6.6          +2.9
setup slack, shift SS (ps)        +434.1        +428.9
clock skew (ps)                   47.0          55.2
port skew (ps)                    30.5          24.9
clock slew at TT (ps)             27.9          22.3
placed cells                      29,293        28,431
SLVT share (%)                    11.24         7.65
IR drop VDD / VSS (%)             1.80 / 2.93   1.52 / 2.62
power on the workload (mW)        76.8          76.9
V1.S.3 markers                    73            22
stage spread (ps, extracted)      115.6         127.8
scan shift                        copies out    16 of 16
================================  ============  ============

The scan shift check passes on r3: 6,649 scan flops, the 24 register copies
among them, shift through all 16 chains (chains 0 to 14 hold 408 or 409 flops
of ``clk``, chain 15 holds the 519 flops of ``ring_clk``). Hold into the
macros at FF is at least 14 ps with no SLVT launch register, and the hand-off
views pass their checks.

V1.S.3 went from 73 to 23 markers with an 18 nm square V1 obstruction on the
first M2 track over each end of every rail via row, and to 22 with a 32 nm
one, so the markers left are not of the shape that the obstruction covers.
Three attempts at the rule have now been made (the grid's cut pitch in r1,
and the two keepouts), and it stays in signoff/pending with this figure. The
deck checks 107 of the die's 532 windows, so the markers in the other windows
are not counted.

Cloning on the global placement copied 6 registers into 24 copies and made
that stage's worst slack 21.7 ps worse (-34.5 to -56.2 ps). Repair after the
tree recovers it, and the routed design meets setup by 44.3 ps.

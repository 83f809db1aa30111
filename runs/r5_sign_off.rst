Fifth whole sign-off
====================

Run r5 is the layout that is handed off. It differs from run r4
(runs/r4_sign_off.rst) in one place: the M2 end-cap that clears V1.S.3 is no
longer a separate rectangle on the supply net but the M2 enclosure of the
rail vias themselves. The power stage now gives the three via definitions
that join the M1 rails to M2 an enclosure of 10 nm along the rail in place of
2 nm (``PDN_M2_END_CAP``), so the M2 runs 10 nm past every end cut and no
supply shape below M8 lies outside a via stack. The floorplan check that
failed on r4 passes::

    outline 270.108 x 180.090 um, utilization 53.05% of 7654.1 um2
    16 scan chains over 6634 flops
    floorplan check: passed

The flow ran again from the power stage. The sign-off ran on commit 70a09ff
with ``--record`` and took 13 min 30 s, and ``make signoff-checks`` passed on
the same layout.

Verdict excerpt (runs/r5_signoff_excerpt.txt)::

    PASS  drc          3 of 3 items passed, 668 s
    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ============  ============
figure                            r4            r5
================================  ============  ============
setup slack, func SS (ps)         +59.3         +65.5
hold slack, func FF (ps)          +4.6          +5.0
setup slack, shift SS (ps)        +412.1        +415.8
clock skew (ps)                   51.3          50.1
port skew (ps)                    33.8          32.5
clock slew at TT (ps)             26.5          26.6
placed cells                      27,373        27,262
SLVT share (%)                    9.99          9.23
IR drop VDD / VSS (%)             1.48 / 1.90   1.52 / 1.97
power on the workload (mW)        77.0          76.9
V1.S.3 markers                    0             0
stage spread (ps, extracted)      114.8         119.6
hold into the macros at FF (ps)   10.5          9.1
supply wires below M8             on M2         none
================================  ============  ============

The worst hold path at FF is a scan path in the ring
(``u_ring.pending[78]`` to the SI of ``u_ring.holding_loaded``), with 5.0 ps.
Cloning is as in r4, since the stages before the power grid's change are the
same (runs/cloning.rst).

What was not checked
--------------------

The deck ran on 107 of the die's 532 windows, drawn by the command's default
seed, so markers in the other windows are not counted. The SRAM timing and
power rest on the kit's typical-only views and are estimates.

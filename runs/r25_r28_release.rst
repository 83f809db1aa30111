Release 1.1: reset-only cloning and the ring clock
==================================================

Run r22, the first release run of ``dms`` at commit 672d95a, failed one item
of the RTL comparison, the random runs (runs/r19_r24_release.rst). Runs r25
and r26 found the cause and mended the ring clock's skew, and runs r27 and
r28 signed off both grades from clean checkouts of commit 7aa9874.

Cause of r22's random-run difference
------------------------------------

The differing register, ``u_raw_lines.s8_word1``, takes its 33 bits from the
forwarded write word or from the SRAM read data, as selected by
``s7_forwarded[1]`` and ``s7_column[0]``. Neither select has a reset, and both
sit behind the unit's clock gate, which stays shut after a reset until the
first line arrives. In r22 the cloning stage had copied ``s7_forwarded[1]``
into three registers, and ``s8_word1`` reads the copy ``clone0`` on every
bit::

    SDFHx2_ASAP7_75t_L u_raw_lines.s7_forwarded[1]$_DFF_P__clone0  CLK u_raw_lines.u_clock_gate.u_icg_tap2_0_0_leaf0_net
    SDFHx1_ASAP7_75t_L u_raw_lines.s7_forwarded[1]$_DFF_P_         CLK u_raw_lines.u_clock_gate.u_icg_tap2_0_3_leaf0_net
    SDFHx1_ASAP7_75t_L u_raw_lines.s7_forwarded[1]$_DFF_P__clone2  CLK u_raw_lines.u_clock_gate.u_icg_tap3_0_4_leaf0_net

A copy of a register without a reset can power up with another value than
its original, and it keeps that value until the gate first opens. In the
first gated cycle ``s8_word1`` then selects by the copy's start value, not by
the one that the RTL's single register holds, which fits 15 of 33 bits apart
in one cycle of one run. The proof of the next state does not see it, since it
assumes matching register states. To test this, the loads of ``clone0`` and
``clone2`` were moved onto the original in a copy of r22's database, where
the copies stayed and drove nothing. This was a scratch edit, not a flow
step. The same check, at the sign-off command's version 1.6d, passed the
random runs on it, while it still failed on r22's database unchanged::

    r22 as routed       fail random: 15 differences from the RTL in 64 random runs of 20000 cycles: u_raw_lines.s8_word1[0] in cycle 266, ...
    r22, copies merged  pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

Copies that can disagree break the requirement that the clones stay
equivalent, whatever the data is worth at that time. The cloning stage now
takes only registers with a reset, told by the cell suffix that synthesis
gives each register's name, and stops if no name carries one (commit
9d8eb9f). Registers without a reset are listed as not cloned, with the
reason "no reset", in runs/cloning.rst and runs/dms_1200/cloning.rst.

Run r25: the cloning rule
-------------------------

Both grades were built to GDS with the new rule, and the RTL comparison alone
(``--only rtl``) was run on each layout.

==================================  =====================  =====================
figure                              ``dms``                ``dms_1200``
==================================  =====================  =====================
registers no longer cloned          4                      5
placed setup WNS after cloning      +18.3 ps (r22 +18.3)   +2.4 ps (r23 -21.5)
RTL comparison, random runs         0 differences          0 differences
routed setup, flow's estimate       +48.1 ps               +50.2 ps
==================================  =====================  =====================

The registers left alone are ``u_motion.s15_motion_shift[0]`` and ``[1]``,
``u_motion.s17_weight[2]`` and ``u_raw_lines.s7_forwarded[1]`` in ``dms``,
and ``u_fused_lines.delayed_column[19][0]``,
``u_fused_lines.delayed_controls[20][5]``, the two ``s15_motion_shift`` bits
and ``u_raw_lines.s8_edges[0]`` in ``dms_1200``. Placed timing lost nothing.

Run r26: the ring clock's ungated registers
-------------------------------------------

The ring clock kept the tree builder's tree, and its eight ungated registers
hung straight on the root, about 160 ps ahead of the gated ones at SS
(r22: the ring's port register skew 159.4 ps in shift mode against a limit of
200 ps, and the sign-off command's clock skew 169.6 ps). They now hang on one
BUFx4 at their centroid, and the ring's three gates and that cell go through
the same balancing as the core's gate-level cells (commit 92de1fd)::

    ring clock: 3 gates, 8 ungated registers
    ring balance round 1: gate-level means 95.7 to 247.7 ps (latest _07033_), target 247.7 ps, 2 of 4 early
    ring balance round 3: gate-level means 236.5 to 247.3 ps (latest _07034_), target 247.7 ps, 1 of 4 early
    ring matched delay: 9 buffers

The layouts were checked with ``--only slack,clocks,electrical``, which all
passed in both grades:

==========================================  ==========  ==========  ==========  ==========
figure at SS                                r22         r26 dms     r23         r26
                                                                                dms_1200
==========================================  ==========  ==========  ==========  ==========
ring port register skew, shift (ps)         159.4       11.0        164.3       11.8
sign-off clock skew (ps)                    169.6       44.8        177.7       41.6
setup, func (ps)                            +67.0       +59.7       +55.0       +50.2
hold, func, FF (ps)                         +14.4       +14.6       +14.3       +14.2
ring reset removal, shift, FF (ps)          not kept    +31.3       not kept    +36.7
==========================================  ==========  ==========  ==========  ==========

The ring's reset synchronizer is now clocked about 200 ps later, so its
removal check in shift mode has less room, and it is now the block's worst
removal check (r22's was the core reset's, +44.0 ps at FF). Its first stage
has the same delay cells in front of its clear pin as the core's
(``reset_delay`` in the final netlist), placed by the timing stage.

Release runs r27 and r28
------------------------

Both started from clean checkouts of commit 7aa9874 beside the project's
folder, with ``make signoff SIGNOFF_FLAGS=--record`` (``GRADE=dms_1200`` for
r28), and their layouts equal r26's byte for byte (the final DEF). The
whole sign-offs ran one after the other.

==============================  ================  ================
figure                          r27, ``dms``      r28, ``dms_1200``
==============================  ================  ================
verdict                         PASS, 28 passed   PASS, 28 passed
setup, func, SS (ps)            +59.7             +50.2
hold, func, FF (ps)             +14.6             +14.2
setup and hold, shift (ps)      +691.6 / +14.6    +643.4 / +14.2
IR drop VDD / VSS (%)           1.57 / 2.65       2.25 / 2.54
power on the workload (mW)      79.3              85.4
placed cells                    33,877            32,938
SLVT share (%)                  9.82              10.89
stage spread (ps)               110.6             134.3
own checks and make handoff     pass              pass
``make signoff``, whole         18 min 20 s       20 min 0 s
==============================  ================  ================

The worst paths::

    r27 setup/func/SS: 0.059702 ns, u_direction.s26_sites[1][0]$_DFF_P_/QN to u_green.s27_sum_diagonal[17]$_DFF_P_/D
    r28 setup/func/SS: 0.050191 ns, u_direction.s26_sites[3][0]$_DFF_P_/QN to u_green.s27_sum_diagonal[16]$_DFF_P_/D

The RTL comparison of both::

    r27 rtl  registers  6649 of 6730 registers' next states proved equal to the RTL
    r27 rtl  random     0 differences from the RTL in 64 random runs of 20000 cycles
    r28 rtl  registers  6657 of 6737 registers' next states proved equal to the RTL
    r28 rtl  random     0 differences from the RTL in 64 random runs of 20000 cycles

Each layout then passed ``signoff run signoff/NAME.toml --release`` in its
folder, with the record check comparing its 18 figures with the
runs/signoff.csv that ``--record`` had written there (840 s for ``dms`` and
775 s for ``dms_1200``)::

    r27 PASS  record       18 of 18 items passed, 0 s
    r27 SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    r28 PASS  record       18 of 18 items passed, 0 s
    r28 SIGNOFF PASS dms_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock reports (``make check-clocks``) against r22 and r23:

===============================================  ========  ========  ========  ========
clock figure at SS                               r22       r27       r23       r28
===============================================  ========  ========  ========  ========
mean register insertion of clk (ps)              280.2     282.1     310.7     311.6
register spread of clk, whole block (ps)         45.9      47.9      45.3      48.1
largest spread of clk in a region (ps)           41.6      44.8      39.4      40.1
largest launch-late skew between units (ps)      45.4      49.7      55.6      57.8
spread of ring_clk, whole block (ps)             180.3     19.9      185.8     25.6
smallest SRAM clock lead at FF (ps)              18.3      18.5      20.2      19.6
worst hold into the SRAMs at FF (ps)             +25.0     +22.5     +25.0     +22.4
===============================================  ========  ========  ========  ========

Further draws
-------------

After the release runs, other draws of the sampled checks were run on both
layouts with ``signoff run ... --only rtl --seed N`` and
``--only drc --seed N``, each in an output folder of its own:

=================================  =====================  =====================
draw                               r27, ``dms``           r28, ``dms_1200``
=================================  =====================  =====================
RTL comparison, seeds 2 and 3      PASS, 0 differences    PASS, 0 differences
DRC windows, seeds 2, 3 and 4      PASS, no marker        PASS, no marker
=================================  =====================  =====================

Each DRC draw checks 107 of the die's 532 windows, and the command does not
report how many distinct windows the four draws of a grade reached together,
so windows that no draw reached are unchecked.

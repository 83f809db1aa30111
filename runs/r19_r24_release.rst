Release 1.1 sign-offs
=====================

Runs r19 to r24 built both grades with the designed clock structure from
clean checkouts in folders beside the project's, with
``make signoff SIGNOFF_FLAGS=--record`` (and ``GRADE=dms_1200`` for the 1.2 GHz
grade).

Runs that failed
----------------

=====  ========  =======  ============================================================
run    grade     commit   outcome
=====  ========  =======  ============================================================
r19    dms_1200  fd06165  the fill stage's placement check stopped the flow
r20    dms       fd06165  SIGNOFF FAIL, 27 passed: IR drop on VSS 3.18%
r21    dms_1200  ccf7942  stopped once r20's cause was known, before its sign-off
=====  ========  =======  ============================================================

In r19 the routing stage's new mending step moved ``u_window.s23_span_last``
(its second copy) four sites east to clear a V1 cut, onto the end cap of its
row; legalization does not move an end cap, so the cell stayed on it::

    [WARNING DPL-0005] Overlap check failed (1).
     u_window.s23_span_last$_SDFF_PP0__clone2 (SDFHx4_ASAP7_75t_L) overlaps PHY_EDGE_ROW_431_10_Right_7931

The step now moves a cell only where it fits in its row, clear of the row's
end and of fixed cells, else the other way (commit ccf7942); on r19's global
route the cell went west and the cut was gone.

Run r20 failed one check::

    FAIL  ir  fail drop/VSS: 3.1829 % (at most 3), 22.3 mV at u_green.s27_gradient_v[0][7]$_DFF_P_ (268.245, 57.24)

The drop peaked on one rail row. The VSS current map showed 20 uA entering
that row's last via under the east strip's VSS strap, against 4 uA on the
rows beside it, and the cell that drew it was the lower spine buffer of the
east strip, a BUFx16f drawing 64 uW, 2.5 um east of the strap. The root,
trunk and spine buffers now stand midway between the nearest VDD and VSS
straps (commit 672d95a); a trial of that layout gave VSS 2.68% in ``dms`` and
2.51% in ``dms_1200``, the figures that r22 and r23 then gave.

Release runs
------------

Both runs started from commit 672d95a; their layouts were built side by side
(247 s for ``dms``), and the two sign-offs then ran one after the other.

==============================  ================  ================
figure                          r22, ``dms``      r23, ``dms_1200``
==============================  ================  ================
verdict                         FAIL, 27 passed   PASS, 28 passed
failed                          rtl (random)      none
setup, func, SS (ps)            +67.0             +55.0
hold, func, FF (ps)             +14.4             +14.3
setup and hold, shift (ps)      +688.4 / +14.4    +638.9 / +14.3
IR drop VDD / VSS (%)           1.59 / 2.68       2.16 / 2.51
power on the workload (mW)      79.3              85.8
placed cells                    34,152            35,059
SLVT share (%)                  8.27              11.02
stage spread (ps)               105.0             108.2
own checks and make handoff     pass              pass
==============================  ================  ================

The worst paths::

    r22 setup/func/SS: 0.066988 ns, u_direction.s26_sites[3][0]$_DFF_P_/QN to u_green.s27_average_v[0][14]$_DFF_P_/D
    r23 setup/func/SS: 0.054974 ns, u_motion.s14_short_scaled[1][8]$_DFF_P_/QN to u_motion.s15_difference_sum[16]$_DFF_P_/D

Run r22's one failure is in the random runs of the RTL comparison
(runs/r22_signoff_excerpt.txt)::

    rtl  outputs    52 of 52 outputs proved equal to the RTL
    rtl  registers  6656 of 6735 registers' next states proved equal to the RTL
    rtl  macros     530 of 530 macro inputs proved equal to the RTL
    rtl  random     15 differences from the RTL in 64 random runs of 20000 cycles:
                    u_raw_lines.s8_word1[0] in cycle 266, ... and 10 more

The fifteen bits are one register's, in one cycle of one run. Its next state
is among those proved, so the two designs must already differ in a register
or a macro output that feeds it in that cycle, and the check names none. A
second run of the check on the same layout failed the same way, and a run
with ``--seed 2`` passed. The same flow passed this item on r20's layout, and
the 1.2 GHz grade passed it in r23. Two of the register's inputs, the
select ``u_raw_lines.s7_column[0]`` and ``s7_forwarded[1]``, are cloned in
this grade (runs/cloning.rst), and their copies stand behind other copies of
the unit's clock gate, whose state the random runs start apart from the
RTL's. That would let a copy and its original hold different values until the
gate next opens, which fits one register apart in one cycle, but it is not
shown. The cause is not found; the item stands
in signoff/pending, and run r24, the whole sign-off of r22's layout at commit
ecae313 with that row, ended SIGNOFF OPEN with the record check comparing
its 18 figures against runs/signoff.csv (515 s)::

    OPEN  rtl          6 of 7 items passed, 506 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dms (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Run r23's layout then passed ``signoff run signoff/dms_1200.toml --release``
in the same folder: SIGNOFF PASS with 29 checks passed, the record check
comparing its 18 figures with runs/signoff.csv (594 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dms_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No release run was made for ``dms``, since the release bars allow nothing
open.

The clock reports (``make check-clocks``) of the two layouts, against r12's
tree builder's tree at 833.3 ps:

===============================================  ========  ========  ========
clock figure at SS                               r12       r22       r23
===============================================  ========  ========  ========
mean register insertion of clk (ps)              344.3     280.2     310.7
register spread of clk, whole block (ps)         43.1      45.9      45.3
largest spread in a region (ps)                  not kept  41.6      39.4
largest launch-late skew between units (ps)      55.1      45.4      55.6
smallest SRAM clock lead at FF (ps)              11.4      18.3      20.2
===============================================  ========  ========  ========

Runs r29 to r35: spare cells and the metal-only ECO stage
=========================================================

Release 1.2 rebuilds both grades with spare groups in the base layers and adds
a metal-only ECO stage. The RTL, constraints, outline, pins and clock
structure are those of release 1.1. Runs r29 (``dms``) and r30 (``dms_1200``)
were built in the project folder at commit 9b99f06, whose flow equals the
release commit's, and signed off there. Runs r31 and r32 are the release
builds of the same grades from a clean checkout of the release commit, r33
is the scratch ECO on the ``dms`` base, and r34 a second scratch ECO that uses
a spare flop. Three trial placements came first.

Placing the groups
------------------

Trial A fixed the groups after global placement and left the rest to
legalization. Legalization pushed cells up to 50 um away in the raw 1
channel, where the reserve beside ``u_vresample`` s10 and s11 stands, and the
placed setup fell to -273.3 ps on the resampler's adder chain::

    u_vresample.s10_long_outer[3]$_DFF_P_ to u_vresample.s11_long_center[10]$_DFF_P_
    8 full adders with 7 load_slew buffers on 10 to 18 fF wires     -273.3 ps

Trial B went on from the groups with incremental global placement, which
brought the placed setup back to +17.1 ps, but placement then moved the
registers out of the groups' reach (farthest register 28.1 um, fewest reserve
groups 4 within 36 um), and the cloning stage, which came after the groups,
put copies of ``u_motion.s15_tag`` where no reserve stood and moved some s10
registers to other channels. Trial C moved the stage after cloning and
placed a second round of groups on the registers that placement had moved,
without placing again: the second round's groups pushed cells up to 49.6 um
away and the placed setup read -282.2 ps before the tree (routed it recovered
to +54.5 ps in the flow's own timing).

The stage now places the groups, then runs incremental placement and a new
round of groups on what moved out of reach, until a round needs none (at most
``SPARE_ROUNDS``, 4). In r29 the first placement took 68 groups and the rounds
added 13, 5, 1 and 1, the last one placed without a further round; in r30 the
first placement took 76 and the rounds added 8, 2 and 1, and the fourth none. Placed setup before the tree is +3.8 ps (``dms``) and +3.5 ps
(``dms_1200``).

============================  ========  ========  ========  ========
placed, before the tree       trial A   trial B   trial C   r29
============================  ========  ========  ========  ========
groups                        64        64        81        88
setup at SS (ps)              -273.3    +17.1     -282.2    +3.8
largest legalization move     50.0 um   24.1 um   49.6 um   n/a
farthest register (um)        21.3      28.1      21.1      21.3
fewest reserve groups         8         4         8         8
============================  ========  ========  ========  ========

Hold at FF and the extraction
-----------------------------

The first whole sign-off of the r29 layout (run r29a, at commit eccb6a9)
passed 28 checks, but hold at FF was +7.9 ps, below the 10 ps kept for the
chip::

    hold/func/FF  0.007942 ns, u_fused_lines.port[3].u_port.odd.waiting_data[24]$_DFFE_PP_/QN
                  to u_direction.s25_sites[4][7]$_DFF_P_/SI

The flow's timing of the same path read +21.4 ps. Both read the same layout
with the same timer; with the sign-off command's parasitics the flow's timer
also read +8.0 ps. The difference is the capture clock's spine buffer in
channel 6, whose input wire from the trunk runs 113 um down the channel: the
flow's extraction read 15.1 fF of coupling on ``clock_trunk_3_net`` and the
sign-off extraction 17.9 fF, and ``clock_spine_6_1`` took 59.2 against
69.9 ps at FF. The routed repair (``flow/eco.tcl``) now times on parasitics
that openroad extracts from the DEF with the platform's via resistances, as
sign-off does (``flow/extract.tcl``, commit 9b99f06). It added hold cells
where that extraction read less than 13 ps, and r29 holds +13.2 ps at FF.

Results
-------

========================================  =========  =========  =========  =========
figure                                    r27        r29        r28        r30
========================================  =========  =========  =========  =========
grade                                     dms        dms        dms_1200   dms_1200
setup at SS (ps)                          +59.7      +84.3      +50.2      +53.5
hold at FF (ps)                           +14.6      +13.2      +14.2      +15.0
shift setup / hold (ps)                   +691.6     +691.5     +643.4     +654.8
                                          / +14.6    / +13.2    / +14.2    / +15.0
removal, shift, FF (ps)                   +31.3      +27.1      +36.7      +32.7
IR drop VDD / VSS (%)                     1.57       1.70       2.25       2.09
                                          / 2.65     / 1.92     / 2.54     / 1.99
power (mW)                                79.3       79.6       85.4       85.3
placed cells with spares                  33,877     34,534     32,938     37,128
placed cells without spares               33,877     32,598     32,938     35,214
spare groups / cells                      none       88 / 1936  none       87 / 1914
SLVT share with spares (%)                9.82       8.70       10.89      10.61
SLVT share without spares (%)             9.82       9.22       10.89      11.19
stage spread (ps)                         110.6      122.4      134.3      107.7
clk mean insertion at SS (ps)             282.1      290.1      311.6      304.0
clk largest region spread at SS (ps)      44.8       36.6       40.1       35.5
launch-late skew between units (ps)       49.7       50.9       57.8       59.4
ring_clk mean insertion at SS (ps)        230.2      291.0      n/a        251.7
hold into the SRAMs at FF (ps)            +22.5      +16.1      +22.4      +22.5
smallest SRAM clock lead at FF (ps)       18.5       29.8       19.6       15.1
farthest register from a group (um)       n/a        21.3       n/a        21.1
========================================  =========  =========  =========  =========

The worst setup paths::

    r29 setup/func/SS: 0.084295 ns, u_window.s24_sites[2][1]$_DFF_P_/QN to u_direction.s25_green_h[15]$_DFF_P_/D
    r30 setup/func/SS: 0.053503 ns, u_motion.s17_short_scaled[10]$_DFF_P_/QN to u_blend.s18_short_product[17]$_DFF_P_/D

Routed setup rose in both grades. The clock figures moved for causes that
the clock reports show. The core clock's balance target, the latest
gate-level branch (``u_direction`` in ``dms``), came 8.2 ps later (310.7
against 302.5 ps), and the delay buffers raise every branch to it, so the
mean insertion of ``dms`` rose by 8.0 ps. The ring's registers lie further
south in the motion channel (mean y 107 against 123 um), among the reserve
groups of ``u_motion``, so the tree builder's tree under the ring gate grew
from 248 to 316 ps and the ring's balance raised the other ring branches to
it. Hold into the SRAMs of ``dms`` fell to 16.1 ps at
``u_fused_lines.u_pair1_odd`` (``wd_in[6]``): the path from
``u_fused_lines.port[3].u_port.write_data[6]`` now holds 16.1 ps as placed,
above the 14 ps that hold repair keeps, so it took no hold cell, where in r27
it carried two (33.9 ps) and another input was the worst. It is the figure
that a used spare flop launching into an SRAM must respect, and the ECO notes
give it. Cells without spares grew by 2,276 in ``dms_1200`` and fell
by 1,279 in ``dms``, from the repairs behind the tree. Both grades' worst
VSS drop fell below release 1.1's 2.65%.

Own checks on both layouts passed: stage report, Vt mix, clock report, SRAM
hold, scan shift through 16 chains, four-state reset, hand-off views and the
spare report, with its two planted faults failing as they must::

    PASS spare groups: 88 groups, each with its 22 cells
    PASS spare ties: every spare input on its own group's tie net, every output open
    PASS spare placement: every spare FIXED, at least 3 sites from row ends and taps
    PASS spare cover: every register within 25 um of a group, farthest 21.3 um
    PASS spare reserve: at least 8 groups within 40 um of every register of the 5 ranks
    FAIL spare ties: spare_00_BUFx4_0 A is open, not on a tie net of group 00
    the open_input case fails as it must
    FAIL spare ties: spare_00_SDFHx1_0 CLK is on the clock net clk, not on spare_00_tie_low
    the clock_net case fails as it must

The placed design check of CI now accepts unclocked registers only where they
are spare flops with the clock pin on their own group's low tie. On a copy of
the placed database with the clock pin of ``u_out.s31_valid`` moved onto a
spare tie it failed::

    placed design check failed:
      unclocked register pin u_out.s31_valid$_SDFF_PP0_/CLK

Release builds
--------------

Both grades were built again from a clean checkout of the release commit
9040b92 in folders beside the project's, with ``make signoff
SIGNOFF_FLAGS=--record`` (for ``dms_1200`` the flow was first run with
``make flow-gds GRADE=dms_1200`` in the same checkout, which ``make signoff``
then found up to date), and then judged with ``signoff run --release`` on the
same layout. Each final DEF has the SHA-256 of the first build, so the base
rebuilds exactly from committed files::

    dms       27fee0653fe93f241f997fc5ae3f2d7b6c8a1f6aad16937991293d076b49af16  r29 and r31
    dms_1200  2a3a385fd56c0ef08ff7df94804813e2f09c9a4c8b410add0bd8261bb1935ebd  r30 and r32

==============================  ====================  ====================
figure                          r31 (``dms``)         r32 (``dms_1200``)
==============================  ====================  ====================
``make signoff``                SIGNOFF PASS, 28      SIGNOFF PASS, 28
                                checks, 1,087 s       checks, 581 s
own checks and hand-off         pass                  pass
``signoff run --release``       SIGNOFF PASS, 29      SIGNOFF PASS, 29
                                checks, 594 s         checks, 518 s
figures                         as r29                as r30
==============================  ====================  ====================

The record files of runs/ (signoff.csv rows, stage_report.txt,
spare_report.txt and cloning.rst of each grade) were written by these runs.
The cloning records did not change from release 1.1, because cloning runs
before the spares on the same placement.

Scratch ECO, run r33
--------------------

The scratch patch (eco/scratch/) keeps the function: ``spare_52_BUFx8_0`` is
driven from ``_13909_`` and takes three of its six loads, and
``spare_04_HB4xp67_0`` stands in front of the D pin of
``u_raw_lines.s7_forward_word0[11]``. ``make eco ECO=scratch`` on the r29 base
proved its start by the checksum, lifted dont_touch from the two spares only,
routed the changed nets with no router marker and wrote the GDS in 66 s.

==============================================  ==========  ==========
figure                                          base r29    r33
==============================================  ==========  ==========
setup at SS, sign-off (ps)                      +84.3       +84.3
hold at FF, sign-off (ps)                       +13.2       +13.2
moved loads' worst setup (ps)                   589.0       567.0
delayed register's hold at FF, flow (ps)        20.0        59.2
hold into the SRAMs at FF, flow (ps)            +16.1       +16.1
==============================================  ==========  ==========

``signoff run signoff/dms_eco_scratch.toml --only
frozen,equiv,rtl,slack,corners,electrical,routing,drc,lvs,goals`` passed every
check asked for but goals, whose four locked goals need figures (bench,
outline) that the run did not measure, so it ended SIGNOFF FAIL; the ECO's own
four goals passed. A second run with ``--only frozen,bench,placement,goals``
passed all ten goals and ended SIGNOFF PARTIAL (runs/r33_signoff_excerpt.txt
holds both)::

    PASS  frozen       5 of 5 items passed        logic, base_layers, pins, pin_order, outline: 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    ERROR goals        4 of 8 items passed        cells_added, _removed, _resized, _moved 0 (at most 0)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

    second run: PASS  goals        10 of 10 items passed

The frozen check read no cell added, removed, resized or moved, and six nets
rerouted, as many as the patch changed pins of (two design nets, two new nets
and the two tie nets that lost a pin). Two more DRC
draws (``--seed 2`` and ``--seed 3``) found nothing either. The own checks
(``make eco-checks``) passed on the result with the name map: stage report,
clock report, SRAM hold, scan shift, Vt mix and the spare report (2 of 1936
spares in use).

Scratch ECO with a spare flop, runs r34 and r35
-----------------------------------------------

r33 uses no spare flop, so a second scratch change (eco/scratch_flop/, not
released) makes ``spare_36_SDFHx1_0`` a copy of ``u_window.s24_active``: the
same D net (its synchronous reset lies in that logic), two of its four loads,
``clock`` and ``scan``. The first try took the leaf of
``u_window.u_clock_gate.u_icg``, the gate that most of the rank
``u_window.s24`` hangs on, while the original hangs on the matched buffer of
the ungated registers, so the copy would have loaded only when the gate was
open. The stage now takes the gate of the register that the flop copies
(commit 487ad37). In the run the copy hangs on its original's leaf,
``clock_free_5_3_0_leaf0_net``, 7.0 um away, and joined chain 7 ahead of
position 279, where the far link's hold at FF of 8.0 ps took the group's
``HB4xp67`` and rose to 49.5 ps::

    flop                   rank                 corner     flop rank min rank mean rank max
    spare_36_SDFHx1_0      u_window.s24_*           ss    292.7    284.2    294.9    309.3
    spare_36_SDFHx1_0      u_window.s24_*           ff    176.3    169.7    179.5    190.5

``signoff run signoff/dms_eco.toml -D eco=scratch_flop`` (the ECO
configuration of the release, keeping base layers, pins, pin order and
outline) with ``--only
frozen,equiv,rtl,slack,corners,electrical,routing,drc,lvs,bench,placement,goals``
passed all twelve checks (SIGNOFF PARTIAL, runs/r34_signoff_excerpt.txt)::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed        6651 of 6651 registers' next states proved
    PASS  rtl          7 of 7 items passed        6731 of 6731 registers' clocks and edges proved
    PASS  slack        45 of 45 items passed      setup +84.3 ps, hold +13.2 ps
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        10 of 10 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

``make eco-checks ECO=scratch_flop`` passed: the scan shift through 16 chains
on the new chain list (chain 7 now 410 flops and no longer inverting), the
stage and clock reports with the name map, the SRAM hold (16.1 ps) and the
spare report (2 of 1936 spares in use).

Run r35 repeats the same change with ``ECO_CLOCK_REACH=1``, so that no leaf is
within reach and the stage takes the group's spare clock gate
(``spare_36_ICGx1_0``, its clock from the input of the matched buffer
``clock_free_5_3_0``, its enable on the group's high tie) and the group's
``BUFx8`` as the leaf::

    make eco ECO=scratch_flop ECO_CLOCK_REACH=1 ECO_ROOT=build/eco_gate
    spare_36_SDFHx1_0      u_window.s24_*           ss    287.7    284.2    295.0    309.3
    spare_36_SDFHx1_0      u_window.s24_*           ff    171.7    169.7    179.5    190.5

The far link's hold at FF was 1.2 ps before the group's ``HB4xp67`` and 41.5
ps after. The same configuration with ``clocks`` added passed all thirteen
checks (runs/r35_signoff_excerpt.txt), with no cell added, removed, resized
or moved and eleven nets rerouted, and ``make eco-checks`` passed (4 of 1936
spares in use).

Not covered: a spare flop launching into an SRAM and a run of several flops;
these were tried only on a development base before the release (two flops
stitched into chain 2). The ECO configurations name the base's
synthesized netlist for equivalence, so a functional change will need the
patched RTL synthesized first. The stage's clock choice for a copy was
corrected after the release commit; the base layers do not depend on it.

Runs r70 to r73: the metal-only ECO stage on revision C
=======================================================

Release 2.0's four scratch changes prove the ECO stage again on revision C's ``dms`` base (run
r68, final DEF a61dad83..., recorded in runs/base_checksums.tsv at commit 03c0e15). r70 to r72 ran
on r68's build folder, which was lost when the machine was shut down, and r73 ran on the build of
run r74, whose final DEF is byte for byte r68's. Each change was made by
``make eco`` from the recorded base (``eco: base .../final/dms.def is the recorded base of dms``)
with ``THREADS=4``. The spares of r68 were placed again by release 1.2's rules with release 2.0's
mix (71 groups, every register within 21.3 um of one). The lists were made by ``make eco-select``
on the r68 base at commit 551a9e0. The three flop changes take only registers whose worst setup
paths to the pins that the change loads run through a cell that the recovery stage changed
(``reports/recover_changes.tsv`` of r68), hold those pins to the guard band of 44.4 ps instead of
150 ps, and take the candidate with the least setup slack, so that the proof spends the margin
that recovery left. None is released.

==========  ================================================================================
Run         Change
==========  ================================================================================
r70         ``eco/scratch``: ``spare_50_BUFx4_0`` takes 3 of the 6 loads of ``_18581_``, and
            ``spare_12_HB4xp67_0`` stands in front of the D pin of
            ``u_raw_lines.s7_forward_word2[7]``
r71         ``eco/scratch_flop``: ``spare_34_SDFHx1_0`` copies ``u_motion.s14_short_scaled[2][0]``
            and takes 2 of its 5 loads, one of which (``_29711_/A``) held 45.7 ps of setup,
            clocked from the gate copy ``u_motion.u_clock_gate.u_icg_tap2_3_7`` 1.9 um away
r72         ``eco/scratch_gate`` with ``ECO_CLOCK_REACH=1``: ``spare_31_SDFHx1_0`` and ``_1`` copy
            ``u_window.s24_sites[2][1]`` and ``[5][1]`` (the launch register of the base's worst
            setup path), both clocked through ``spare_31_ICGx1_0``, a copy of
            ``u_window.u_clock_gate.u_icg_tap7_2_8`` 2.6 um away
r73         ``eco/scratch_sram``: ``spare_44_SDFHx1_0`` copies
            ``u_raw_lines.port[4].u_port.write_enable`` and drives ``we_in`` of
            ``u_raw_lines.u_pair2_even.u_macro``, whose clock now passes through its own gate,
            through the inverter in front of it, clocked from ``clock_free_3_3_0_net``, the net
            of that SRAM's earliest launch register among its original's free clock cells
==========  ================================================================================

Timing and the frozen base
--------------------------

Each change's own configuration (``signoff run signoff/dms_eco.toml -D eco=NAME -D
root=/var/cache/dms-eco-c -D base=.../dms-r68-build/flow``, ``dms-r74-build`` for r73) ran with ``--only
frozen,equiv,slack,corners,electrical,clocks,routing,drc,lvs,placement,bench,goals``, so it is no
sign-off of a release; all 12 checks passed in every run::

    SIGNOFF PARTIAL dms_eco (not signed off): 12 passed; not run: lock, design, coverage, ...
    frozen base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    goals cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0

``make eco-checks`` (stage report, clock report, hold into the SRAMs, scan shift through the 16
chains with the used flops stitched in, Vt mix, spare report with the name map) and ``make
check-hold-margin`` on each run's report passed as well.

=====  ==============  =========  ===========  ==============================================
run    nets rerouted   setup SS   hold FF      the change's pins (worst of SS and FF, ps)
                       (ps)       (ps)
=====  ==============  =========  ===========  ==============================================
r68    base            +54.6      +14.8
r70    6               +54.6      +14.8        loads of ``_18581_``: setup 691 to 660;
                                               hold at the padded D pin 19.3 to 56.6
r71    7               +54.6      +14.8        ``_29711_/A`` setup 45.7 to 39.0,
                                               ``_29903_/B`` 104.9 to 103.4
r72    15              +55.3      +14.8        ``_25457_/A`` setup 52.8 to 46.9,
                                               ``remap7877/A`` 40.5 to 42.3
r73    9               +54.6      +12.2        ``_22774_/A`` (in front of ``we_in``) setup
                                               609.1 to 588.6, hold 31.5 to 41.5
=====  ==============  =========  ===========  ==============================================

r71's copy spent 6.7 ps of the 45.7 ps that its moved load kept, which the guard band of 44.4 ps
covers. r72 copies the launch register of the base's worst setup path, and the worst setup of
the whole block rose from +54.6 to +55.3 ps, since the copy takes one of its three loads. In r72
the stage found the second base flop of the stitched run at -9.6 ps of scan hold and took the
group's HB4 for it (+28.6 ps), so the change used two flops, the spare gate and a delay cell.

In r73 the copy joins chain 4 just ahead of its original, and the stage took the group's HB4 for
the copy's own scan input (-0.6 to +36.5 ps at FF). The link from the copy to its original's scan
input is left with +12.2 ps at FF in sign-off (+13.1 ps in the stage's timing), the block's worst
hold after the change and above the 10 ps kept for the chip. The copy's clock arrives 241.7 ps at
SS, against 235.8 to 246.4 ps (mean 239.1) at the SRAM's launch registers on free clock cells.

r73's first try
~~~~~~~~~~~~~~~

The first try of r73 took the clock of the SRAM's earliest launch register whatever its gate, which
was ``write_data[17]`` of the same port on the unit gate copy ``u_raw_lines.u_clock_gate.u_icg_tap3_1_1``.
The copied register, ``write_enable``, hangs on a free clock cell (``clock_free_3_2_0``). The copy
would therefore hold its value while the unit's gate is closed and its original loads, and ``we_in``
would differ from the synthesized netlist's. Its sign-off failed two checks::

    FAIL  equiv        5 of 6 items passed, 571 s
            fail macros: 1 of 530 macro inputs differ from the synthesised netlist: u_raw_lines.u_pair2_even.u_macro/we_in
    FAIL  clocks       14 of 16 items passed, 628 s
            fail slew/func/TT: 61.851 ps (at most 60), spare_44_SDFHx1_0/CLK; 1 of 6650 pins over

The ECO stage now takes the earliest launch register among those of the copy's own gate family
(commit 2fc076b), as it already did for copies that feed no SRAM. Release 2.0's r57 copied a
``write_data`` bit, whose original shared its earliest launch register's gate, and did not meet the
case. On the free clock net the copy passed both checks.

Clock arrivals
--------------

The stage report gives each used flop's clock arrival against the registers of its rank, with
the 5% derates (ps):

==========  ===========  ======  ======  ===============================  ===============
run         flop         corner  flop    rank min, mean, max              rank
==========  ===========  ======  ======  ===============================  ===============
r71         spare_34     SS      261.9   234.2, 250.2, 263.4              u_motion.s14
r71         spare_34     FF      169.0   152.1, 161.6, 169.6              u_motion.s14
r72         spare_31 x2  SS      236.5   235.2, 262.6, 273.6              u_window.s24
r72         spare_31 x2  FF      159.7   152.3, 175.8, 190.5              u_window.s24
r73         spare_44     SS      241.7   223.6, 249.8, 265.0              u_raw_lines
r73         spare_44     FF      155.4   143.8, 160.2, 172.9              u_raw_lines
==========  ===========  ======  ======  ===============================  ===============

The spare ICGx1 of r72 takes 25.5 ps from its clock pin to the flops' at SS, against 44.8 ps on
average through the ICGx4 copy that it stands for, which drives 15 registers, so the two flops
come 26 ps ahead of the rank's mean, inside its range at its early end.

What was not run: the remaining checks of the ECO configuration (lock, design, rtl, power, ir,
gatesim and the others), the configuration that keeps ``logic`` frozen
(``signoff/dms_eco_scratch.toml``), and any of the four on ``dms_1200``.

Run r76: the metal-only ECO stage on revision C's dms_1200 base
===============================================================

The four scratch changes of runs r70 to r73 prove the ECO stage again on revision C's ``dms_1200``
base, the routed layout of run r75 (final DEF 1298d104..., byte for byte r69's, whose checksum
stands in runs/base_checksums.tsv). Each change was made by ``make eco GRADE=dms_1200`` in a
clone of the project with a whole copy of r75's build folder as its ``build/``, and every run
started from the recorded base (``eco: base build/dms_1200/flow/final/dms.def is the recorded base
of dms_1200``). The stage script is that of the main branch, with the SRAM rule of commit 2fc076b.
Make computed every stage hash of the copy again and each equalled r75's, so no base stage ran,
since no input of a base stage has changed since commit 9221f40. The runs kept the default
``THREADS=8``, because the synthesis stage's hash holds the thread count and another count would
have rebuilt the whole base. None of the changes is released.

The lists were made by ``make eco-select GRADE=dms_1200`` on the r75 base with r75's recovery
record, 3,149 changed cells and a guard band of 41.7 ps (5% of 833.3 ps). They stand in
``eco/NAME/dms_1200/`` beside the lists of ``dms``.

==============  ================================================================================
Change          On the ``dms_1200`` base of r75
==============  ================================================================================
scratch         ``spare_38_BUFx8_0`` takes 3 of the 6 loads of ``_11510_`` (587.5 ps of setup at
                SS), and ``spare_61_HB4xp67_0`` stands in front of the D pin of
                ``u_in.s4_position[2]`` (16.9 ps of hold at FF)
scratch_flop    ``spare_34_SDFHx1_0`` copies ``u_motion.s14_short_scaled[2][0]`` 4.5 um away and
                takes 2 of its 5 loads, ``_29814_/A2`` and ``_29876_/A`` (74.5 and 71.3 ps of setup),
                clocked from the gate copy ``u_motion.u_clock_gate.u_icg_tap2_3_7`` 2.1 um away
scratch_gate    with ``ECO_CLOCK_REACH=1``, ``spare_55_SDFHx1_0`` and ``_1`` copy
                ``u_motion.s15_difference_sum[10]`` and ``[16]`` and take one load each, both
                clocked through ``spare_55_ICGx1_0``, a copy of
                ``u_motion.u_clock_gate.u_icg_tap2_3_9`` 4.1 um away
scratch_sram    ``spare_54_SDFHx1_0`` copies ``u_raw_lines.port[2].u_port.write_data[7]`` 1.2 um away
                and drives ``wd_in[7]`` of ``u_raw_lines.u_pair1_even.u_macro`` through the inverter
                in front of it, clocked from ``u_raw_lines.u_clock_gate.u_icg_tap2_1_5_net``, the net
                of that SRAM's earliest launch register of the original's gate family
==============  ================================================================================

The selection rules are those of ``dms``, and the recovery record of ``dms_1200`` gives other
candidates nearest the guard band, so three of the changes name other registers than on ``dms``.
The flop change takes the same register and spare as r71, with other loads. The gate change takes
``u_motion.s15_difference_sum`` in group 55 where r72 took ``u_window.s24_sites`` in group 31,
because the D pin of ``[16]`` keeps 60.3 ps of setup, the least of any candidate that fits. The
SRAM change takes a ``write_data`` bit of raw port 2 on its unit's gate where r73 took the
``write_enable`` of raw port 4 on a free clock cell. Its original shares the clock net of the
SRAM's earliest launch register, so the case that commit 2fc076b mends (an original on another
family than that register) does not arise on this base. The buffer and delay cell take other nets
by the same rule.

Used spares
-----------

==============  ==================================================================================
Change          Spares in use after the stage (the spare report)
==============  ==================================================================================
scratch         ``spare_38_BUFx8_0``, ``spare_61_HB4xp67_0``
scratch_flop    ``spare_34_SDFHx1_0``
scratch_gate    ``spare_55_SDFHx1_0``, ``spare_55_SDFHx1_1``, ``spare_55_ICGx1_0``,
                ``spare_55_HB4xp67_0`` (taken by the stage for the scan hold of
                ``u_motion.s14_long[1][6]``, -6.3 to +43.5 ps at FF)
scratch_sram    ``spare_54_SDFHx1_0``
==============  ==================================================================================

The spare report passed in every run, with every register within 21.2 um of a group and at least
8 groups within 40 um of every register of the 5 reserved ranks.

Frozen base and timing
----------------------

Each change's own configuration (``signoff run signoff/dms_1200_eco.toml -D eco=NAME --only
frozen,equiv,slack,corners,electrical,clocks,routing,drc,lvs,placement,bench,goals -j 8 --out
build/signoff/dms_1200_NAME``) passed all 12 checks, so it is no sign-off of a release. The
verdicts and the frozen, equivalence and goal items stand in runs/r76_signoff_excerpt.txt::

    SIGNOFF PARTIAL dms_1200_eco (not signed off): 12 passed; not run: lock, design, coverage, ...
    frozen base_layers              0 changes
    goals  cells_added              0 (at most 0)
    goals  cells_moved              0 (at most 0)

``pins``, ``pin_order`` and ``outline`` kept 0 changes, and ``cells_removed`` and
``cells_resized`` stayed at 0, in all four. ``make eco-signoff-checks ECO=NAME GRADE=dms_1200``
(stage report, clock report, hold into the SRAMs, scan shift through the 16 chains with the used
flops stitched in, Vt mix, spare report with the name map, and the hold margin of 10 ps at FF on
the run's report) passed in all four.

Setup is sign-off's at SS in mode ``func``, and hold sign-off's at FF in both modes. The SRAM hold
is the own check's figure on the ECO's extraction, against 30.2 ps of r75 on the hand-off
extraction. The change's pins are timed on the same extraction before and after.

==============  ========  =========  ==============  ===========  =============================================
run             nets      setup SS   hold FF, func   SRAM hold    the change's pins (ps)
                rerouted  (ps)       / shift (ps)    FF (ps)
==============  ========  =========  ==============  ===========  =============================================
r75             base      +58.9      +15.1 / +14.9   30.2
scratch         6         +58.9      +15.1 / +14.9   29.2         loads of ``_11510_``: least setup 587.5 to
                                                                  556.3; hold at the padded D pin 16.9 to 54.3
scratch_flop    7         +58.9      +15.1 / +14.9   29.2         ``_29814_/A2`` setup 74.5 to 73.3,
                                                                  ``_29876_/A`` 71.3 to 70.3
scratch_gate    16        +5.3       +15.1 / +15.1   29.2         copy of ``[16]``, D pin +5.3; original's D
                                                                  60.3 to 49.8; loads gain 32 to 34 ps of setup
scratch_sram    6         +58.9      +15.1 / +14.9   29.2         ``_22586_/A`` (in front of ``wd_in[7]``) setup
                                                                  532.1 to 538.3, hold 36.2 to 34.2
==============  ========  =========  ==============  ===========  =============================================

The worst setup of the block stays r75's path (``u_motion.s17_long[10]`` to
``u_blend.s18_long_product[18]``) in three changes. In the gate change it moves to the copy::

    slack  setup/func/SS  0.005301 ns (at least 0), u_motion.s14_long[1][1]$_DFF_P_/QN to spare_55_SDFHx1_1/D

The copies take their clock through the spare ICGx1, which takes 23.9 ps from its clock pin to
the flops' at SS, against 40.8 ps on average through the ICGx4 copy that it stands for (15
registers). That gate copy, ``u_icg_tap2_3_9``, hangs on spine buffer ``clock_spine_2_3_1``,
while the original of ``[16]`` hangs on ``u_icg_tap3_3_2`` behind ``clock_spine_3_3_0``, whose
clock comes later. The copy
therefore captures 24 ps ahead of its original, and its D pin keeps 5.3 ps, where the original's
kept 60.3 ps before the change. The selection judges a copy's D pin on the original's clock, so it
passed a pin that the earlier clock takes below the guard band. The change passes sign-off, but it
spends more than the band. The stage's own timing, on the flow's extraction, which read 43.2 ps on
the base against sign-off's 58.9 ps, read -13.6 ps after the change. The stage reports that figure
and does not judge it. The selection rule was kept as r72 used it, so that both grades follow one
rule, and judging the copies' D pins on the spare gate's clock is left open.

In the SRAM change the copy joins chain 3 just ahead of ``write_data[14]``, with 17.3 and 16.8 ps
of scan hold at FF in the stage's timing, so no delay cell was needed. Its hold into ``wd_in[7]`` at
FF is 34.2 ps, 2 ps less than the original's 36.2 ps.

Clock arrivals
--------------

The stage report gives each used flop's clock arrival against the registers of its rank, with the
5% derates (ps):

==============  ===========  ======  ======  ===============================  =====================
change          flop         corner  flop    rank min, mean, max              rank
==============  ===========  ======  ======  ===============================  =====================
scratch_flop    spare_34     SS      253.8   249.4, 257.5, 269.1              u_motion.s14
scratch_flop    spare_34     FF      161.5   158.3, 163.8, 171.8              u_motion.s14
scratch_gate    spare_55 x2  SS      237.9   254.3, 265.8, 273.0              u_motion.s15
scratch_gate    spare_55 x2  FF      152.7   159.4, 168.6, 174.1              u_motion.s15
scratch_sram    spare_54     SS      257.9   243.7, 264.0, 276.1              u_raw_lines
scratch_sram    spare_54     FF      164.5   153.6, 170.3, 180.1              u_raw_lines
scratch_sram    spare_54     SS      257.9   257.7, 262.1, 273.0              SRAM's launch registers
scratch_sram    spare_54     FF      164.5   164.2, 168.6, 174.7              SRAM's launch registers
==============  ===========  ======  ======  ===============================  =====================

The flop copy and the SRAM copy lie inside their ranks' ranges, and the SRAM copy within 0.2 ps
of that SRAM's earliest launch register, as the rule intends. The two copies of the gate change
come 16.4 ps before the earliest register of their rank at SS and 6.7 ps at FF, outside its range.
In r72 on ``dms`` they came 1.3 ps after the rank's earliest register.

r76a, the flop change's first try
---------------------------------

The first list of the flop change copied ``u_motion.s14_short_scaled[0][10]`` onto
``spare_34_SDFHx1_0``, 7.6 um away, and moved ``hold12354/A`` and ``rebuffer5280/A`` onto the copy.
``hold12354`` is the HB1 that hold repair put on the scan link from that register to the scan input
of ``u_motion.s13_short_scaled_west2[12]``, and the selection counted it as a logic load. The copy
then drove two links of chain 4 and its original none. Sign-off passed all 12 checks (setup +53.2 ps
at SS, from the copy to ``u_motion.s15_difference_sum[16]``), since equivalence compares with
``scan_en`` at 0, but the scan shift check failed::

    FAIL scan chains: chain 4 position 48: SI of u_motion.s13_short_scaled_west2[12]$_DFF_P_ comes from spare_34_SDFHx1_0 QN
    FAIL scan chains: 1 errors

The selection script of the flop and gate changes now leaves out any buffer or delay cell whose
output leads through such cells to a scan input. The selection was run again on r74's ``dms`` base,
whose final DEF is r68's, and gave the same changes as the lists of r71 and r72, with one load fewer
in each comment's count (5 to 4 and 3 to 2), since one load of each register was a scan link's hold
cell there as well. The lists of ``dms`` stay as r71 and r72 ran them, and the buffer and SRAM
selections do not count loads. On ``dms_1200`` the flop change then took
``u_motion.s14_short_scaled[2][0]``, the register of r71.

``make eco-select`` had written the lists into ``eco/NAME/`` for every grade, so the lists of
``dms_1200`` would have overwritten those of ``dms``. They are now read from and written to
``eco/NAME/dms_1200/``. For ``dms``, ``make -n`` gives the same commands of ``eco``, ``eco-checks``
and ``eco-signoff-checks`` for the four changes as before, and ``eco-select`` only makes the
change's existing folder as well.

What was not run
----------------

The remaining checks of the ECO configuration (lock, design, rtl, power, ir, gatesim and the
others) were not run, nor a configuration that keeps ``logic`` frozen, since ``dms_1200`` has none
beside ``signoff/dms_1200_eco.toml``. In r76a the hold margin was not run, because its own checks
had failed. The changes of r70 to r73 were not made again on ``dms`` after the two changes to the
lists' folder and the selection, whose effect on ``dms`` was judged by the selection's lists and by
``make -n`` alone. The gate change's
thin setup stays open, as above.

The stage was not run at the main branch's commits after f34d40f. Commits c4cb19c and c34845b read
the macro's views by ``FP_MACRO_MASTER`` for the wide-word derivative, which changes the inputs of
the synthesis stage's hash (the synthesis script, the ``func`` constraints and the settings that the
hash holds), and every later stage's hash follows it. ``make eco GRADE=dms_1200`` there would
therefore build the whole base again in the copy, though the release's grades read the same files as
before. A base given by ``ECO_BASE_DIR`` outside the grade's flow folder, as in r70 to r73, is only
read.

Runs r54 to r57: the metal-only ECO stage on revision B
=======================================================

Revision B's clock has no leaf buffers, so the ECO stage no longer finds a used spare flop's
clock on a leaf: it takes the output net of the nearest gate-level cell of the flop's rank, and
where none lies within ``ECO_CLOCK_REACH`` (25 um) the group's ICGx1 becomes a copy of the
nearest cell of that family and drives the group's flops directly (commit 8796098). Four scratch
changes prove it on the ``dms`` base of run r52, each made by ``make eco`` from the recorded
base (``eco: base .../final/dms.def is the recorded base of dms``) with lists chosen by a query
on that base (``make eco-select``), at commit 6028ca9 with ``THREADS=4``. None is released.

==========  ================================================================================
Run         Change
==========  ================================================================================
r54         ``eco/scratch``: ``spare_06_BUFx8_0`` takes 3 of the 6 loads of ``_18050_``, and
            ``spare_27_HB4xp67_0`` stands in front of the D pin of
            ``u_direction.s25_sites[14][7]``
r55         ``eco/scratch_flop``: ``spare_18_SDFHx1_0`` copies ``u_motion.s17_long[2]`` and
            takes 3 of its 7 loads, clocked from the gate copy
            ``u_motion.u_clock_gate.u_icg_tap4_1_2`` 2.0 um away
r56         ``eco/scratch_gate`` with ``ECO_CLOCK_REACH=1``: ``spare_19_SDFHx1_0`` and ``_1``
            copy ``u_motion.s15_difference_sum[2]`` and ``[4]``, both clocked through
            ``spare_19_ICGx1_0``, a copy of ``u_motion.u_clock_gate.u_icg_tap4_2_7`` 3.1 um
            away
r57         ``eco/scratch_sram``: ``spare_13_SDFHx1_1`` copies
            ``u_raw_lines.port[4].u_port.write_data[21]`` and drives ``wd_in[21]`` of
            ``u_raw_lines.u_pair2_even.u_macro`` through the inverter in front of it, clocked
            from the net of that SRAM's earliest launch register
==========  ================================================================================

Clock arrivals
--------------

The stage report gives each used flop's clock arrival against the registers of its rank, with
the 5% derates (ps):

==========  ===========  ======  ======  ===============================  ===============
run         flop         corner  flop    rank min, mean, max              rank
==========  ===========  ======  ======  ===============================  ===============
r55         spare_18     SS      239.6   237.7, 243.6, 268.1              u_motion.s17
r55         spare_18     FF      155.8   154.1, 159.6, 183.0              u_motion.s17
r56         spare_19 x2  SS      244.8   238.1, 260.4, 267.8              u_motion.s15
r56         spare_19 x2  FF      159.9   154.8, 169.6, 182.6              u_motion.s15
r57         spare_13     SS      243.3   242.6, 248.8, 264.2              SRAM's launch
                                                                          registers
r57         spare_13     FF      153.0   152.5, 157.3, 173.0              SRAM's launch
                                                                          registers
==========  ===========  ======  ======  ===============================  ===============

The spare ICGx1 takes 23.6 ps from its clock pin to the flops' at SS, against 41.8 ps on average
through the ICGx5 copy that it stands for, which drives 15 registers. The two flops therefore come
16 ps ahead of the copy's registers, inside the rank's range but near its early end; the plan had
estimated 25 to 31 ps for the spare gate with two flops. The SRAM launch flop of r57 sees the
clock within 1 ps of the SRAM's earliest launch register, as the rule intends.

Timing and the frozen base
--------------------------

Each change's own sign-off configuration (``signoff run signoff/dms_eco.toml -D eco=NAME -D
root=... -D base=...``) ran with ``--only
frozen,equiv,slack,corners,electrical,clocks,routing,drc,lvs,placement,bench,goals``, so it is no
sign-off of a release; all 12 checks passed in every run::

    SIGNOFF PARTIAL dms_eco (not signed off): 12 passed; not run: lock, design, coverage, ...
    frozen base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    goals cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0

``make eco-checks`` (stage report, clock report, hold into the SRAMs, scan shift through the 16
chains with the used flops stitched in, Vt mix, spare report with the name map) and ``make
check-hold-margin`` on each run's report passed as well.

=====  ==============  =========  ===========  ==========  ===========================
run    nets rerouted   setup SS   hold FF      SRAM hold   smallest hold path
                       (ps)       (ps)         FF (ps)
=====  ==============  =========  ===========  ==========  ===========================
r52    base            +80.8      +12.9        28.3        removal at the core reset
                                                           synchronizer, shift mode
r54    6               +80.8      +12.9        28.3        as the base
r55    7               +80.7      +12.9        28.3        as the base
r56    12              +80.7      +12.9        28.3        func: spare_19_SDFHx1_1 to
                                                           ``s14_short_scaled[0][3]``
                                                           SI, +13.0
r57    7               +80.8      +11.4        28.3        the copied register to the
                                                           next flop's SI, +11.4
=====  ==============  =========  ===========  ==========  ===========================

The SRAM hold is the own check's figure on the ECO stage's extraction (28.3 ps against the
hand-off extraction's 27.4 ps of r52). In r54 the hold cell raises the hold at FF of
``u_direction.s25_sites[14][7]`` from 17.8 to 57.6 ps, and the buffer's three loads lose about
35 ps of their 664 to 708 ps of setup. In r57 the copy launches into ``wd_in[21]`` with 62.2 ps
of hold at FF (63.4 ps from the original), and the original, now with one load less, holds 11.4
ps on its scan link, still above the 10 ps kept for the chip. In r56 the spare gate's early
clock leaves the second spare flop's scan link into the base +13.0 ps (14.1 ps in the stage's
own timing), so no delay cell was needed; the change uses the two flops and the ICGx1 alone.

What was not run: the remaining checks of the ECO configuration (lock, design, rtl, power, ir,
gatesim and the others), the configuration that keeps ``logic`` frozen
(``signoff/dms_eco_scratch.toml``), and any of the four on ``dms_1200``.

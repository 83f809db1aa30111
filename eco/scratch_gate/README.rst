Scratch change through a spare clock gate
=========================================

This change is of the same kind as ``scratch_flop``, but its copies are clocked through the
group's spare clock gate. It is not released and keeps the function. Two registers of one rank and
gate family are copied onto the two ``SDFHx1`` of one group whose ``ICGx1`` is free, and each copy
takes the loads of its original that lie nearest to it, half of them and at most three.

No gate-level cell may lie within reach, so the setting ``ECO_CLOCK_REACH=1`` must be given to
both steps. The stage then makes the group's ``ICGx1`` a copy of the nearest cell of the family,
and that gate drives both flops directly::

   make eco-select ECO=scratch_gate ECO_CLOCK_REACH=1 [ECO_BASE_DIR=FOLDER]
   make eco ECO=scratch_gate ECO_CLOCK_REACH=1 [ECO_BASE_DIR=FOLDER]
   signoff run signoff/dms_eco.toml -D eco=scratch_gate

``select.tcl`` takes the registers within 10 um of the group's flops with the least distance in
all. Their D pins and the loads that the copies take keep 150 ps of setup at SS and 25 ps of hold
at FF.

In a base that the recovery stage changed (``reports/recover_changes.tsv`` of the base's flow
folder, ``ECO_RECOVER_CHANGES``), only registers whose worst setup paths to the pins that the change
loads run through a changed cell are taken, those pins keep the guard band (5% of the period)
instead of 150 ps, and the candidate with the least setup slack is taken instead of the nearest, so
that the change spends the margin that recovery left.

On the base of run r68 (release 3.0, with ``ECO_CLOCK_REACH=1``) group 31 copies
``u_window.s24_sites[2][1]`` and ``[5][1]`` through ``spare_31_ICGx1_0``, a copy of
``u_window.u_clock_gate.u_icg_tap7_2_8`` 2.6 um away, and the stage takes the group's HB4 for the
scan hold of the next base flop. The run is r72. On release 2.0's base (r52) group 19 copied
``u_motion.s15_difference_sum[2]`` and ``[4]`` (run r56).

On the base of run r75 (release 3.0, ``dms_1200``, with ``ECO_CLOCK_REACH=1``) the lists in
``dms_1200/`` copy ``u_motion.s15_difference_sum[10]`` and ``[16]`` in group 55 through
``spare_55_ICGx1_0``, a copy of ``u_motion.u_clock_gate.u_icg_tap2_3_9`` 4.1 um away, and the stage
takes the group's HB4 for the scan hold of the next base flop. The run is r76.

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

On the base of run r52 group 19 copies ``u_motion.s15_difference_sum[2]`` and ``[4]``, and
``spare_19_ICGx1_0`` becomes a copy of ``u_motion.u_clock_gate.u_icg_tap4_2_7``, 3.1 um away. The
run is r56.

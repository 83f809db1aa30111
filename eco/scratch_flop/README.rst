Scratch change with a spare flop
================================

This change tries the clock and scan handling of a used spare flop on the ``dms`` base and is not
released. It keeps the function: a free ``SDFHx1`` becomes a copy of a register on the same D net
and takes the loads of the original that lie nearest to it, half of them and at most three. The
stage clocks the copy from the nearest gate-level cell of the original's gate family, within
``ECO_CLOCK_REACH``, and stitches it into a clock chain.

``select.tcl`` picks the register and the spare by query on the base, so the lists are made again
for a rebuilt base::

   make eco-select ECO=scratch_flop [ECO_BASE_DIR=FOLDER]
   make eco ECO=scratch_flop [ECO_BASE_DIR=FOLDER]
   signoff run signoff/dms_eco.toml -D eco=scratch_flop

The register belongs to a named rank (``u_raw_lines.s9_*``), drives logic alone with at least four
loads besides scan pins and the hold cells of scan links, and lies within 10 um of the spare. Its D
pin and each load that the copy takes keep 150 ps of setup at SS and 25 ps of hold at FF, and a
cell of its family lies within reach of the spare. The nearest such pair is taken.

In a base that the recovery stage changed (``reports/recover_changes.tsv`` of the base's flow
folder, ``ECO_RECOVER_CHANGES``), only registers whose worst setup paths to the pins that the change
loads run through a changed cell are taken, those pins keep the guard band (5% of the period)
instead of 150 ps, and the candidate with the least setup slack is taken instead of the nearest, so
that the change spends the margin that recovery left.

On the base of run r68 (release 3.0) the copy is ``spare_34_SDFHx1_0`` of
``u_motion.s14_short_scaled[2][0]``, 3.7 um away, which takes 2 of its 5 loads, one of them with
45.7 ps of setup, and is clocked from ``u_motion.u_clock_gate.u_icg_tap2_3_7_net``, whose gate
stands 1.9 um away. The run is r71. On release 2.0's base (r52) it was ``spare_18_SDFHx1_0`` of
``u_motion.s17_long[2]`` (run r55).

On the base of run r75 (release 3.0, ``dms_1200``) the lists in ``dms_1200/`` copy the same
register, ``u_motion.s14_short_scaled[2][0]``, onto ``spare_34_SDFHx1_0`` 4.5 um away, which takes 2
of its 5 loads (``_29814_/A2`` and ``_29876_/A``, 74.5 and 71.3 ps of setup at SS) and is clocked
from ``u_motion.u_clock_gate.u_icg_tap2_3_7_net``, whose gate stands 2.1 um away. The run is r76.

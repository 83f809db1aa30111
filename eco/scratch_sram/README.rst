Scratch change with a spare flop launching into an SRAM
=======================================================

This change copies a launch register of an SRAM onto a spare flop, which then drives one of the
SRAM's inputs, so that the copy is a launch register of that SRAM too. It is not released and
keeps the function. The launch registers reach the SRAM pins from QN through an inverter and at
times hold cells, so the copy takes the inverter in front of one pin and the original keeps its
other loads. The stage clocks the copy from the clock net of the SRAM's earliest launch register
at SS among those of its original's gate family, since a copy on another gate would load while
its original holds::

   make eco-select ECO=scratch_sram [ECO_BASE_DIR=FOLDER]
   make eco ECO=scratch_sram [ECO_BASE_DIR=FOLDER]
   signoff run signoff/dms_eco.toml -D eco=scratch_sram

``select.tcl`` takes a register on the same clock net as its SRAM's earliest launch register, so
that the copy stays on its original's run, and the nearest free spare flop within 10 um. The
register's D pin and the SRAM pin keep 150 ps of setup at SS and 25 ps of hold at FF.

In a base that the recovery stage changed (``reports/recover_changes.tsv`` of the base's flow
folder, ``ECO_RECOVER_CHANGES``), only registers whose worst setup paths to the pins that the change
loads run through a changed cell are taken, those pins keep the guard band (5% of the period)
instead of 150 ps, and the candidate with the least setup slack is taken instead of the nearest, so
that the change spends the margin that recovery left.

On the base of run r68 (release 3.0) the copy is ``spare_44_SDFHx1_0`` of
``u_raw_lines.port[4].u_port.write_enable``, 1.1 um away, which drives ``we_in`` of
``u_raw_lines.u_pair2_even.u_macro`` through the inverter in front of it. The original hangs on a
free clock cell (``clock_free_3_2_0``), not on its unit's gate, so the stage clocks the copy from
the earliest launch register of that SRAM among the free cells' registers, ``chip_enable`` of the
same port on ``clock_free_3_3_0_net``. The run is r73. On release 2.0's base (r52) it
was ``spare_13_SDFHx1_1`` (run r57).

On the base of run r75 (release 3.0, ``dms_1200``) the lists in ``dms_1200/`` copy
``u_raw_lines.port[2].u_port.write_data[7]`` onto ``spare_54_SDFHx1_0``, 1.2 um away, which drives
``wd_in[7]`` of ``u_raw_lines.u_pair1_even.u_macro`` through the inverter in front of it. The
original hangs on the unit's gate copy ``u_raw_lines.u_clock_gate.u_icg_tap2_1_5``, the net of that
SRAM's earliest launch register (``write_data[14]`` of the same port), so the copy takes that net.
The run is r76.

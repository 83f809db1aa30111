Scratch change
==============

This change proves the ECO stage on one grade and is not released. It keeps the function, so its
sign-off configuration, ``signoff/dms_eco_scratch.toml``, also keeps ``logic`` frozen. It uses two
spares:

=====================  =====================================================================
Spare                  Use
=====================  =====================================================================
a ``BUFx8`` or         driven from a data net of the core clock with at least four loads and
``BUFx4``              200 ps or more of setup slack at SS, it takes the loads that lie within
                       5 um of it, two or three and at most half of them
an ``HB2xp67`` or      put in series in front of the D pin of the register with the least
``HB4xp67``            hold at FF under 30 ps, of those with 200 ps of setup slack and a spare
                       delay cell within 5 um
=====================  =====================================================================

The buffer's net is the one with the most such loads, and the largest setup slack among equals.
Scan pins and nets that the case analysis leaves untimed are passed over. ``select.tcl`` makes
``changes.tsv`` and ``names.tsv`` from the base's routed timing, so the list is made again for a
new base with::

   make eco-select ECO=scratch [ECO_BASE_DIR=FOLDER]
   make eco ECO=scratch [ECO_BASE_DIR=FOLDER]
   signoff run signoff/dms_eco_scratch.toml --only frozen,equiv,rtl,slack,corners,electrical,routing,drc,lvs

On the ``dms`` base of run r29 the buffer is ``spare_52_BUFx8_0`` on ``_13909_`` (6 loads, 589.0
ps of setup slack, three loads moved), and the delay cell ``spare_04_HB4xp67_0`` in front of
``u_raw_lines.s7_forward_word0[11]`` (20.0 ps of hold at FF, 720.4 ps of setup). The run is r33
in runs/.

On the base of run r68 (release 3.0, ``dms``) the lists name ``spare_50_BUFx4_0`` on three of
the six loads of ``_18581_`` (653.6 ps of setup at SS) and ``spare_12_HB4xp67_0`` in front of the
D pin of ``u_raw_lines.s7_forward_word2[7]`` (17.7 ps of hold at FF). The run is r70. On release
2.0's base (r52) they named ``spare_06_BUFx8_0`` and ``spare_27_HB4xp67_0`` (run r54).

On the base of run r75 (release 3.0, ``dms_1200``) the lists in ``dms_1200/`` name
``spare_38_BUFx8_0`` on three of the six loads of ``_11510_`` (587.5 ps of setup at SS) and
``spare_61_HB4xp67_0`` in front of the D pin of ``u_in.s4_position[2]`` (16.9 ps of hold at FF).
The run is r76.

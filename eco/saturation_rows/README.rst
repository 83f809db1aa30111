Saturation over the resampler's rows
====================================

This change is release 1.3. It forces the motion weight to zero where any of the three binned
long rows that the vertical resampler weights (``L[c-2]``, ``L[c]``, ``L[c+2]`` after black
level and vertical mirroring, at the center site ``x``) is at or above the saturation level of
the sample's own frame. The released rule compares only the resampled ``Lc``, which hides a
clipped row: ``L[c-2] = 1918`` and ``L[c] = L[c+2] = 1000`` give ``Lc = 1115``, below a level
of 1,900. The old compare stays and the two are ORed. ``Lc`` never exceeds the largest of its
rows, so the old condition is contained in the new one.

The change is made on the metal and via masks alone, on the base layers of release 1.2 of both
grades. ``rtl/`` keeps the base layers' rule, and ``rtl.patch`` holds the change of the RTL, the
model, the case generator and the model's tests.

Logic
-----

=======================================  ==========  ============================================
Register                                 clock       next state
=======================================  ==========  ============================================
``u_vresample.s10_row_saturated[2:0]``   unit gate   each long row (``c-2``, ``c``, ``c+2``) of
                                                     the entering column at or above the level
                                                     of the bank that its tag selects
``u_vresample.s11_row_saturated``        unit gate   OR of the three
``u_motion.s12_row_saturated`` to        unit gate   the flag of the center column, one rank on
``s15_row_saturated``                                each cycle
``u_motion.s16_saturated``               unit gate   ``Lc >= saturation_level``, or
                                                     ``s15_row_saturated``
=======================================  ==========  ============================================

The three compares are registered apart and ORed at s11, because at 833.3 ps the bank select,
the compares and their OR together missed setup by 2.2 ps on spare cells (run r37). No stage is
added, and the latency stays 31 cycles. The level is selected by the tag that enters
``u_vresample`` with the rows, which is the tag of the same sample that ``u_motion`` uses six
cycles later. The flag follows the center column, which the horizontal mirror never replaces.

Cases
-----

The patched generator adds frames to three of the twelve runs, so that the bench keeps twelve:

==========  ===========================================================================
Run         Frames
==========  ===========================================================================
gaps        each row alone at 1,918 with ``Lc`` below the level (the example above),
            rows at the level and one below it, mirrored top and bottom rows, line start
            and end, a four-site line, idle gaps of 0 to 3 cycles
frames      two frames back to back without blanking, at levels 1,600 and 1,800, with
            sums between them on both sides of the boundary
extremes    levels 2,047 and 0
==========  ===========================================================================

A line of fewer than four sites is dropped at the input, so the two-site line of the
horizontal mirror cannot be driven, and the four-site line is the narrowest case. The rule
changes the expected output of every run but core_reset, stop and workload. The workload keeps
the released case, whose level of 2,047 lies above every binned sum.

Running
-------

::

   make eco ECO=saturation_rows [GRADE=dms_1200]
   make eco-signoff eco-signoff-checks ECO=saturation_rows [GRADE=dms_1200]
   make handoff [GRADE=dms_1200]

``make signoff`` runs all three after the base's own sign-off. The configurations are
``signoff/dms_saturation_rows.toml`` and ``signoff/dms_1200_saturation_rows.toml``.

Scratch change with a spare flop
================================

This change tries the clock and scan handling of a used spare flop on the
``dms`` base and is not released. It keeps the function: ``spare_36_SDFHx1_0``
becomes a copy of ``u_window.s24_active``, whose synchronous reset lies in the
logic of its D input, so the copy takes the same D net and matches its
original from the first clock edge after reset. The copy drives two of the
original's four loads (``_22755_/B`` and ``_36269_/A``), takes its clock from
the leaf that clocks the original (the matched buffer of the ungated
registers, ``clock_free_5_3_0_leaf0_net``), and joins scan chain 7 as a run of
one flop, with the group's ``HB4xp67`` in front of the next flop for hold.

::

   make eco ECO=scratch_flop
   make eco-checks ECO=scratch_flop
   signoff run signoff/dms_eco.toml -D eco=scratch_flop --only frozen,equiv,rtl,slack,corners,electrical,routing,drc,lvs,bench,placement,goals

The run is r34 in runs/. Its first try took the leaf of the gate that most of
the rank ``u_window.s24`` hangs on, which the copy's original does not use;
the stage now takes the gate of the register that the flop copies.

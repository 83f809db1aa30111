Motion detector ranks rebalanced
================================

Run p2 missed by 97.9 ps at u_motion.s17_weight and by 51.1 ps at
u_motion.s16_motion (runs/p1_p2_first_placement.rst). The latency and the
results stay as they were. Only the work inside the motion ranks moved:

=====  ==========================================  ================================
rank   p2                                          p3
=====  ==========================================  ================================
s12    window shift                                scaled short sample of the
                                                   entering column (one multiplier)
s14    mirrored sites                              mirrored sites of (Lc, Ss)
s15    three scaled short samples                  differences and their sum
s16    differences, sum, shift, limit              shift, limit, table entries of
                                                   the sample's bank
s17    entry select, interpolation, saturation     interpolation and saturation
=====  ==========================================  ================================

A first try kept the entry select in s17 with a one-hot index and still
missed by 51.5 ps. The motion table lives in the settings registers in the
north band near x = 36 um, while the motion logic sits near x = 150 um, and
the placer pulled the entry multiplexers and everything after them toward the
table, so the 8-bit weight crossed about 82 um back to its register
(130 ps of wire). Selecting the entries in s16 lets the register stage
absorb that distance.

Worst setup slack per rank (ps, placed, SS with derates):

=====  =======  =======
rank   p2       p3
=====  =======  =======
s12    +166.2   +69.9
s14    +158.1   +39.7
s15    +15.7    +35.0
s16    -51.1    +93.9
s17    -97.9    +59.4
s18    +23.0    +49.6
=====  =======  =======

The block's worst setup slack is now -5.7 ps (TNS -5.7 ps), on
u_window.s24_sites[3][0] to u_direction.s25_green_h[16], a path whose slack
moved between +13.2 and -64.9 ps across the trial placements and needs its
own look at the window-to-direction wire. Worst hold is -7.8 ps on the
in_px input registers, before any hold repair. The bench, the sign-off
design and bench checks and a unit comparison of about four million samples
against the old module passed. Equivalence and the placement checks were
not run on p3 itself; CI runs them on every landing.

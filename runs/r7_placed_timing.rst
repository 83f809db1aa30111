Placed timing at its cause
==========================

Runs r7a to r7c start from r6 (commit 070c9ea) and take the placed timing to
its cause. Every run went from synthesis, or from the stage that changed, to
GDS at 8 threads, and the sign-off command's slack and electrical checks
judged the routed ones.

Cause
-----

The worst placed paths of r6 and of the earlier CI placements start at LVT
SDFHx1 flops that drive long nets. In CI's placement of r5 the start point
``u_window.s24_sites`` had a 215 ps output slew, and in r6 its neighbor
``u_window.s24_sites[5][0]`` drove 14.1 fF with 139 ps. The flow kept every
scan flop out of repair and out of the placer's timing-driven sizing, so a
scan flop could never grow, and the clone stage took candidates only from the
three groups named in the plan (color phase, column phase and frame
settings), whatever the placed timing said.

Fix (r7a)
---------

* Repair and the timing-driven placer may size the scan flops among the kit's
  LVT rising-edge scan masters, SDFHx1 to SDFHx4. SLVT scan flops stay barred,
  because the registers that launch into the SRAMs must stay LVT for hold.
* The clone stage reads every scan register of every unit and clones by
  fanout and placed slack alone. The three groups are kept as labels.

The placer now grows about 200 scan flops, and the clone stage took eight
registers, five of them outside the three groups (runs/cloning.rst). Two of
those five, ``u_motion.s15_motion_shift[0]`` and ``[1]``, are the motion
stage's own copy of a frame setting, which the frame group's name pattern
does not reach.

============  ======  ======
master        r6      r7a
============  ======  ======
SDFHx1        6,618   6,419
SDFHx2        17      185
SDFHx3        2       7
SDFHx4        0       34
============  ======  ======

The counts are taken after detailed placement.

The worst placed path after detailed placement is now the blend multiply at
+8.7 ps, and the motion interpolation left the report::

    u_motion.s17_long[1] -> u_blend.s18_long_product[18]   +8.7 ps

Routed, the sign-off setup came out at +32.7 ps, 21 ps below r6. The worst
path again crosses two units' gated clock branches, now with a launch clock
63 ps later than the capture clock::

    u_window.s24_sites[3][0] -> u_direction.s25_gradient_h[16]  +32.7 ps
    launch clock at the register  355 ps, capture clock 292 ps after the edge
    [WARNING CTS-0928] By the timer the registers of clk lie 63.5 ps apart

Two trials on the tree (r7b, r7c)
---------------------------------

r7b let the tree builder spend 30 ps of useful skew. It reported that the
30 ps skew bound left it no room (CTS-0911) and built the same tree, with
every figure equal to r7a's. r7c halved the skew bound to 15 ps. It added 989
cells by global route and its setup after routing, by the flow's own
extraction, was 18.0 ps against r7a's 21.1 ps. Neither was taken.

Margin (r8)
-----------

The spread between the units' gated branches moves by about 25 ps from one
placement to the next (39 ps in r6, 63 ps in r7a), and the repair behind the
tree stopped at its 5 ps margin. The setup margin of that repair is now
30 ps. Run r8 (runs/r8_sign_off.rst) is r7a with that margin.

==================================  ==========  ==========  ==========
figure                              r6          r7a         r8
==================================  ==========  ==========  ==========
placed setup, clone stage (ps)      -11.0       +13.5       +13.5
placed setup, detail (ps)           -26.0       +8.7        +8.7
placed setup, CI's placement        -14.5       +6.1        +6.1
setup at global route, unrepaired   -9.1        +30.2       +42.2
setup at global route, repaired     +46.2       +22.3       +42.2
sign-off setup, func SS (ps)        +53.9       +32.7       +56.5
sign-off hold, func FF (ps)         +6.5        +7.0        +6.9
SLVT share at routing (%)           10.7        6.9         8.8
==================================  ==========  ==========  ==========

The CI column for r8 is the same placement as r7a's, since the margin acts
only behind the tree. The r8 sign-off figures here come from the slack and
electrical checks of the trial; the whole sign-off of r8 is in its own record.

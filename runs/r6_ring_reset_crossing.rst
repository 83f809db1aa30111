Ring reset crossing change
==========================

Run r6 is the layout after the change that closes the ring reset against the
staging load (commit c2942b3): the holding registers lost their reset, and the
core reads their full mark through a new synchronizer, ``u_loaded_sync``. The
flow ran from synthesis to GDS at 8 threads.

First attempt, commit c2942b3
-----------------------------

Placement missed by far. The worst path ran from the ring clock into the new
synchronizer, which no constraint named::

    Startpoint: u_ring.holding_loaded$_DFFE_PP_ (clocked by ring_clk)
    Endpoint: u_settings.u_loaded_sync.first_stage$_SDFF_PP0_ (clocked by clk)
                            -151.4   slack (VIOLATED)

The path was timed between the two clocks' edges 0.5 ps apart. Commit 070c9ea
gives it the same bound as the other handshake synchronizers in both modes
(one core period, no hold check), and the path left the report.

Second attempt, commit 070c9ea
------------------------------

The worst placed paths are now the motion table's interpolation and the blend
multiply, both chains of full adders behind LVT SDFHx1 flops::

    u_motion.s16_entry_low[0] -> u_motion.s17_weight[6]        -26.0 ps
    u_motion.s17_long[5]      -> u_blend.s18_long_product[18]  -15.5 ps

In CI's placement (no clone stage) the second one leads at -14.5 ps, with
``u_window.s24_sites[5][0]`` into the vertical green estimate next at
-13.7 ps. Its SDFHx1 drives 14.1 fF with a 139 ps output slew. The routed
layout met setup by 53.9 ps in the sign-off command's timing (``--only
slack,electrical``), 11.6 ps less than r5. The worst routed path crosses two
units' gated clock branches::

    u_direction.s26_sites[0][0] -> u_green.s27_average_h[0][14]  +53.9 ps
    launch clock at the register  315 ps, capture clock 276 ps after the edge

================================  ==========  ===========  ===========
figure                            r5          r6, c2942b3  r6, 070c9ea
================================  ==========  ===========  ===========
placed setup, clone stage (ps)    -64.3       not kept     -11.0
placed setup, detail (ps)         not kept    -151.4       -26.0
placed setup, CI's placement      -61.2       not run      -14.5
setup after the tree's repair     not kept    +36.3        +25.4
setup at global route, repaired   not kept    +21.1        +46.2
sign-off setup, func SS (ps)      +65.5       not run      +53.9
sign-off hold, func FF (ps)       +5.0        not run      +6.5
cells in the flow's count, ECO    not kept    27,897       27,957
================================  ==========  ===========  ===========

The r5 column's placed figures come from its cloning record and its README.
The flow counts the cells of the CORE class, which is not exactly the
sign-off command's placed_cells. The sign-off command ran only its slack
and electrical checks on r6. The whole sign-off of the layout that followed
is r8.

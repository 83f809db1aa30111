The 1.2 GHz grade on release 1.0's tree
========================================

Run r12 is the first layout of the grade ``dms_1200``: the RTL, outline and
flow of release 1.0 with the core clock at 833.3 ps, built from commit c0f2617
with ``make flow-gds GRADE=dms_1200`` (105 s of stages) and judged with
``signoff run signoff/dms_1200.toml --only parasitics,slack,clocks``. The core
clock is still the tree builder's tree from the north pin, so the run gives
the figures that the designed clock structure is measured against.

=================================  ===========
figure                             r12
=================================  ===========
placed setup, detail (ps)          -21.0
flow setup after routing (ps)      +51.6
sign-off setup, func SS (ps)       +59.3
sign-off hold, func FF (ps)        +7.1
SLVT share after routing (%)       11.4
=================================  ===========

The placed figure is within the plan's 5% of the period (-41.7 ps), and the
repair behind the tree, which keeps 30 ps of setup in hand at the new period,
closed the rest. The worst routed path is the blend's multiply::

    setup/func/SS: 0.059313 ns, u_motion.s17_short_scaled[7]$_DFF_P_/QN to u_blend.s18_short_product[22]$_DFF_P_/D
    hold/func/FF: 0.007131 ns, u_motion.s14_long[1][2]$_DFF_P_/QN to u_motion.s15_motion_shift[3]$_DFF_P_/SI

The clock report (``make check-clocks`` on the routed layout with its
extracted parasitics) gives the tree as setup timing sees it:

==========================================  =========
clock figure at SS                          r12
==========================================  =========
mean register insertion of clk (ps)         344.3
register spread of clk, whole block (ps)    43.1
largest launch-late skew between units      55.1 (u_in to u_bin)
launch-late skew on the worst path          53.8 (u_motion to u_blend)
smallest SRAM clock lead at FF (ps)         11.4
==========================================  =========

So the grade meets setup on the old tree, with 59.3 ps, and the worst path
loses 53.8 ps to a launch clock that arrives after its capture clock. Hold at
FF (7.1 ps) is below the 10 ps that the integration notes ask for.

The flow's timing against sign-off's on release 3.0's dms layout
=================================================================

On the final layout of ``dms`` in release 3.0 (runs r68 and r74, DEF a61dad83...) the flow ends at
+36.7 ps of setup, the ECO stage's last figure, while sign-off reads +54.6 ps on the same DEF::

    stage eco 36.7 0.0 15.2 30581 7.5                                (logs/eco.log of r74)
    worst   max     0.054622                                         (timing/func/SS/sta.tsv of r74)

The recovery stage judges its guard band (5% of 888.9 ps, 44.4 ps, and 20 ps more for the nets that
it routes again) in the flow's timing. This record times the same endpoints both ways on r74's
build, from the flow's own timing towards the sign-off's one factor at a time, and gives the figure
of each factor.

The two analyses
----------------

The sign-off's settings were read from its report folder of r74 (``timing/func/SS``, ``parasitics``,
``liberty``). Both analyses read the same ``constraints/func.sdc`` with the grade's period, so the
derates, the uncertainty and the propagated clocks are the same and add nothing to the gap, as the
sign-off's read-back of the constraints shows::

    set_clock_uncertainty -setup 0.026700 clk
    set_propagated_clock [get_clocks {clk}]
    set_timing_derate -early 0.950000
    set_timing_derate -late 1.050000
    set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]

======================  ====================================  ====================================
factor                  flow, ECO stage's last figure         sign-off, ``timing/func/SS``
======================  ====================================  ====================================
timer                   the router's own                      OpenROAD 26Q2
parasitics              ``18_eco.spef``, the router's own     ``parasitics/SS.spef``, OpenROAD's
                        extraction after the ECO round        extraction with the platform's rules
                                                              and via resistances
corners in the session  SS and FF together                    SS alone
libraries at SS         LVT and SLVT, the platform's          RVT, LVT and SLVT, with the
                        register libraries                    sign-off's copies of the register
                                                              libraries, whose clock gate arc has
                                                              no condition
session                 propagated clocks                     propagated clocks, on-chip
                                                              variation, recovery and removal and
                                                              clock gating checks, SPEF read
                                                              before and after the SDC
macros' view            ``fakeram7_2048x39.lib`` (typical)    the same file
======================  ====================================  ====================================

``make report-paths`` times the layout in OpenROAD and changes one of these at a time
(``PATHS_SPEF``, ``PATHS_CORNERS``, ``PATHS_VTS`` with ``PATHS_REGISTER_LIBS``, ``PATHS_ANALYSIS``,
``PATHS_SPEF_FIRST``), and ``PATHS_RUN='$(PNR_RUN)'`` runs the same script with the router's binary.
The endpoints are the five worst of each side and release 2.0's worst one
(``runs/y5_endpoints.txt``).

Figures of each factor
----------------------

Setup slack in ps at SS on r74's final DEF. Each row from the third to the seventh changes one
factor of the second row.

============================================  =======  =======  ==========  ==========  =======
timing                                        worst    green_v  queue_data  difference  product
============================================  =======  =======  ==========  ==========  =======
flow: router's timer and extraction, SS, FF   +36.7    +40.5    +36.7       +42.1       +50.6
OpenROAD's timer, the same inputs             +37.5    +40.5    +37.5       +45.9       +53.9
sign-off's SPEF                               +54.6    +54.6    +67.0       +56.5       +66.6
SS alone                                      +37.5    +40.5    +37.5       +45.9       +53.9
sign-off's libraries                          +37.5    +40.5    +37.5       +45.9       +53.9
sign-off's session settings                   +37.5    +40.5    +37.5       +45.9       +53.9
SPEF read before the SDC too                  +37.5    +40.5    +37.5       +45.9       +53.9
every sign-off setting but the SPEF           +37.5    +40.5    +37.5       +45.9       +53.9
every sign-off setting                        +54.6    +54.6    +67.0       +56.5       +66.6
sign-off's own table (``sta.tsv``)            +54.6    +54.6    +67.0       +56.5       +66.6
router's timer with sign-off's SPEF, SS, FF   +52.8    +54.6    +66.3       +52.8       +63.3
placement estimate, SS and FF                 -25.7    +54.3    -25.6       +58.2       +59.5
============================================  =======  =======  ==========  ==========  =======

The endpoints are ``u_direction.s25_green_v[16]`` (sign-off's worst),
``u_fused_lines.port[2].u_port.even.queue_data[1][5]`` (the flow's worst),
``u_motion.s15_difference_sum[16]`` and ``u_blend.s18_short_product[17]`` (release 2.0's worst). The
other seven listed endpoints move alike. The parasitics make 17.1 ps of the gap of 17.9 ps in the
worst figure and up to 30.4 ps on one endpoint (``queue_data[1][8]``), and the timer 0.8 ps in the
worst figure and up to 3.8 ps on an endpoint. The corners, the libraries, the session settings and
the order of reading change no listed endpoint by 0.1 ps, and both read the same view of the SRAM.
Every sign-off setting together gives the sign-off's own table on all eleven endpoints.

Parasitics
----------

Both SPEFs come from the same DEF and the same rules (``rcx_patterns.rules``), the sign-off's from
OpenROAD's ``extract_parasitics`` and the flow's last one from the router's own extraction in the
ECO stage. The flow's ``extract.tcl``, which the recovery stage and the ECO stage's input use, run
in OpenROAD on the final DEF gives the sign-off's SPEF line for line below its header. Against it
the router's extraction reads more capacitance on short nets and less on the long clock wires:

======================================  ==============  ===============  ========
nets                                    router's (pF)   sign-off's (pF)  change
======================================  ==============  ===============  ========
all 30,896 extracted nets               44.079          40.381           +9.2%
signal nets                             42.135          38.738           +8.8%
clock nets (634)                        1.944           1.643            +18.3%
``clock_root_net``                      0.0549          0.0566           -3.0%
``clock_trunk_3_net``                   0.0237          0.0269           -11.9%
``clock_spine_6_0_0_net``               0.0087          0.0100           -12.5%
======================================  ==============  ===============  ========

The median net reads 23% more. On the flow's worst path (``u_fused_lines.delayed_column[17][4]`` to
``queue_data[1][5]``) the data path reads 816.7 ps against 794.5 ps, the four inverters of fanout 6
to 26 on it 75 to 82 ps against 72 to 79 ps, and the capture clock comes 7.0 ps earlier through
``clock_trunk_2`` (88.5 against 92.1 ps), together 29.5 ps. On sign-off's worst path the data path
reads 14.8 ps more.

The hand-off SPEF ``handoff/dms_SS.spef`` is the router's extraction too (44.079 pF in all). The own
checks of the final layout read it, so the clock report gives ``u_window`` to ``u_direction`` a
worst slack of 40.5 ps where sign-off reads 54.6 ps, and the hand-off timing models are written on
it.

Timer
-----

On the same SPEF and settings the router's timer reads the worst figure 0.8 ps (router's extraction)
and 1.8 ps (sign-off's) under OpenROAD's. The difference sits on single cells of the OA33 family: on
``u_motion.s15_difference_sum[16]`` the rise of ``_29966_`` (OA331x1) reads 37.5 ps against 34.1 ps
at the same load (2.0 fF) and the same arrival at its input, and on release 2.0's layout (run r77)
an OA332x1 of the path to ``u_green.s28_estimate[4][15]`` reads 45.2 against 38.8 ps. The cause in
the timer was not traced.

The recovery stage and the ECO stage
------------------------------------

The recovery stage extracts its input and its result with ``extract.tcl``, so it judges the guard
band on the sign-off's parasitics, with the router's timer in SS and FF. On the recovered layout the
difference is the timer's alone:

=======================================  ===================  =======  =======  ==========  ==========
layout and parasitics                    timing               worst    green_v  queue_data  difference
=======================================  ===================  =======  =======  ==========  ==========
``16_recover.def`` and ``.spef``         router's, SS and FF  +52.9    +54.6    +95.8       +52.9
``16_recover.def`` and ``.spef``         sign-off's settings  +54.6    +54.6    +96.5       +56.6
final DEF, sign-off's SPEF               sign-off             +54.6    +54.6    +67.0       +56.5
=======================================  ===================  =======  =======  ==========  ==========

The first row is the stage's own check (+52.9 ps in ``reports/stages.tsv``).

The ECO stage starts from the open extraction of the filled layout (``17_fill.spef``, +52.9 ps),
pads 546 hold ends with 3,565 buffers while it keeps the guard band as setup margin, and then
extracts the result with the router's own extraction for its last figure. The endpoint of the flow's
worst path fell from +96.5 ps on the recovered layout to +67.0 ps at sign-off, and its path now
passes one of those buffers (``hold10535``, BUFx2, 39.5 ps). That endpoint keeps more than the band
and the route margin (64.4 ps). Sign-off's worst path, +54.6 ps on both layouts, lies above the band
and inside the route margin. The +36.7 ps that the record of release 3.0 finds under the guard band
in the flow's timing (Runs r68 and r69: release 3.0, revision C of both grades, section Recovery
stage) comes from the router's extraction of that last step alone.

On release 2.0's layout (r77) the same steps give +72.3 ps in the flow (the router's timer on its
own extraction, at ``u_green.s28_estimate[4][15]``), +78.2 ps in OpenROAD on the same SPEF and +80.8
ps at sign-off, so there the timer makes 5.9 ps and the extraction 2.6 ps.

Taking ``extract.tcl``'s extraction for the ECO stage's last figure and the hand-off SPEF would make
the flow's final figure, the own checks and the hand-off views read the sign-off's parasitics. It
was not changed here, because it reruns the ECO stage and changes the released hand-off views.

What was not checked
--------------------

Only setup at SS in mode ``func`` was compared, on eleven register endpoints, none of them on a path
into or out of an SRAM. Hold at FF, the shift mode, the port paths, whose budgets in a session of
two corners follow the mean arrival of each, and the typical corner were not. The placement
estimate's row times the final layout, not a placed stage. Why the two extractors differ on short
nets and on the clock trunks, and why the router's timer reads the OA33 cells slower, were not
traced.

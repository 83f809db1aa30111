Integration notes
=================

Landrail-DMS is delivered as one flat hard macro, ``dms``, in the ASAP7 kit.
The ISP instantiates two copies, one for each high-resolution camera. This
page gives what the chip integration needs beyond the interface description
(doc/interface.rst), which defines the ports, the ring registers and the
protocol.

The block comes in two speed grades built from the same sources: ``dms`` with
a core clock of 888.9 ps (1.125 GHz), the grade of release 1.0, and
``dms_1200`` with 833.3 ps (1.2 GHz). Both grades have the same RTL, pins,
outline, latency and throughput, and both name the macro ``dms``. Every view
is written from the grade's own layout, so the GDS, netlist, parasitics,
timing models and constraints differ between the grades, while the abstract
keeps the same outline and pins. ``make handoff`` writes the views of
``dms`` to ``build/handoff/``, and ``make handoff GRADE=dms_1200`` those of
``dms_1200`` to ``build/dms_1200/handoff/``. Every table whose figures depend
on the layout gives them for both grades.

Release 3.0
-----------

Release 3.0 (revision C, commit 9221f40) is a new mask set of both grades,
and it drops into the chip in place of revision B. Its ports, pins, pin
layers, pin order, outline, supplies, latency (31 cycles) and function at the
ports are those of release 2.0. ``make check-lef-pins`` holds the hand-off LEF
of each grade to the pin list of release 1.3 (``flow/pins_release_1_3.tsv``),
and it passed in both release runs. Every mask is new, and so is every view:
GDS, netlist, SPEF, timing models, constraints and the Python model. The
views come from runs r74 (``dms``) and r75 (``dms_1200``).

Three changes reach the chip. Each SRAM macro's clock passes through a clock
gate of its own, enabled by the registered chip enable, so a macro sees a
clock edge only in the cycles of its own accesses. A recovery stage after
routing downsizes cells and puts SLVT cells back to LVT, but only on paths
that keep more than a guard band of 5% of the period at SS. The clock tree's
gate-level cells are ICGx3 and ICGx4 instead of ICGx5. The registers' mean
insertion delay at SS fell by 10.9 ps in ``dms`` and rose by 4.9 ps in
``dms_1200``, so the top must deliver ``clk`` to the block's pin that much
later or earlier than for release 2.0 to keep the same alignment with the
front end and the tone mapper. The figures that changed for the chip, from
the sign-off runs, the own checks and the power runs:

==========================================  ==============  ==============  ===============
figure                                      ``dms``, r74    ``dms_1200``,   release 2.0,
                                                            r75             r52 / r53
==========================================  ==============  ==============  ===============
setup, func, SS                             +54.6 ps        +58.9 ps        +80.8 / +59.9
hold at FF, func and shift                  +14.8 ps        +14.9 ps        +12.9 / +14.7
hold into the SRAMs at FF                   +27.3 ps        +30.2 ps        +27.4 / +28.8
``clk`` register mean insertion, SS (no     241.4 ps        256.0 ps        252.3 / 251.1
OCV)
``clk`` port register mean, SS (sign-off)   236.4 ps        249.9 ps        247.2 / 245.5
static IR drop VDD / VSS (estimate)         1.67 / 1.80%    1.70 / 2.61%    2.09 / 2.06%,
                                                                            1.86 / 1.83%
power on the workload (estimate)            75.6 mW         81.0 mW         77.3 / 82.4
clock network of the standard cells         12.1 mW         13.1 mW         12.4 / 13.3
(estimate)
power in the use case (estimate)            72.4 mW         74.7 mW         76.7 / 80.6 (r58)
power in idle (estimate)                    29.0 mW         30.9 mW         59.5 / 63.4 (r58)
==========================================  ==============  ==============  ===============

Release 2.0's use case and idle figures come from run r58 on the layouts of
r52 and r53 (Use case and idle). The block now takes up to 2.61% of the 3% on
VSS in ``dms_1200``, which leaves the chip grid 0.39% on that rail (Power and
IR drop). Hold at FF keeps the 10 ps that flat timing of the chip may take in
both grades.

Runs r74 and r75 are the release builds of commit 9221f40, each from a clean
checkout with ``make signoff SIGNOFF_FLAGS=--record`` (``GRADE=dms_1200`` for
r75). They rebuild the layouts of runs r68 and r69, which commit 2f94031 made
from the same layout inputs, byte for byte, and the SHA-256 of each final DEF
equals the one in ``runs/base_checksums.tsv``. Both ended SIGNOFF PASS with 28
checks passed, and every own check and ``make handoff`` passed on the same
layouts. ``signoff run --release`` on them ended SIGNOFF PASS with 29 checks
passed, the record check among them. Every figure below names the run that
made it. Those of r74 and r75 were read from the runs' own outputs, which are
the sign-off report, the own checks' reports, the hand-off views with their
checks, and the power runs. Figures that rest on the kit's typical-only SRAM
views are marked as estimates.

The layout flow clones only registers that have a reset. A copy of a register
without a reset can power up apart from its original and stay apart until the
unit's clock gate first opens. In run r22, an earlier layout of ``dms`` built
from commit 672d95a, ``u_raw_lines.s8_word1`` took a clone of
``s7_forwarded[1]``, which has no reset, and the random simulation of the final
netlist against the RTL found 15 differences in it. Runs r74 and r75 pass
that comparison.

Hand-off views
--------------

``make handoff`` writes every view from the routed database
``build/flow/final/dms.odb`` into ``build/handoff/`` and then checks them
(see Checks of the views). For ``dms_1200`` the database and the views lie
under ``build/dms_1200/`` in the same places.

==================  ==========================================================
view                content
==================  ==========================================================
``dms.gds``         layout, cells kept as instances, SRAM macros as the kit's
``dms.lef``         abstract with the outline, pins, obstructions and the M9
                    supply pins
``dms.v``           final netlist, without taps and fill, spare cells
                    included
``dms_SS.spef``     parasitics of the routed block (the kit's one RC set)
``dms_SS.lib``      timing model at SS (0.63 V, 100 C), functional mode
``dms_FF.lib``      timing model at FF, functional mode
``dms_func.sdc``    constraints of the functional mode
``dms_shift.sdc``   constraints of the scan shift mode
==================  ==========================================================

ASAP7 has one set of extraction rules, so ``dms_SS.spef`` also serves timing
at FF. Each model was written in a session with the libraries of its own
corner alone, from ``dms_func.sdc`` without the ``set_driving_cell`` line.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``dms_func.sdc`` and ``dms_shift.sdc`` are written by ``make handoff`` from the
routed block. Every figure in them is a number, and they neither source a file
nor read an environment variable, so they are read on their own. Each holds
both clocks with their uncertainties, the case analysis of ``scan_en`` and
``test_mode``, a BUFx2 driver on every input and a 4 fF load on every output,
the 5% derates and the SRAM's 10% derates, propagated clocks, the port
budgets, the reset bounds, and the crossing bounds of one core period with
their hold exceptions. Each crossing is given by its register pins. The views
of release 1.0 (commit 0255c87) carried copies of the project's constraints
instead, which source a file of the sign-off command's installation and so
did not read on their own.

The constraints are written in a session that reads the routed database and
its SPEF at SS and FF together, and then the project's constraints at the
grade's core period. Every port budget counts from the clock pin of one
register (``-reference_pin``), the register whose clock arrival lies nearest
the mean at both corners. A reference pin follows the register's arrival at
every corner, whereas a number would hold at one corner only. Read back on the
routed block at SS and FF, the hand-off constraints must give the same slack
as the project's own at every port, every crossing and the whole block
(Checks of the views). In runs r74 and r75 they differ by 0.00 ps on all 548
slacks of the functional mode and 552 of the shift mode.

Timers differ in which arrival of the reference register they take for an
output delay. In a trial build before release 1.1, not a recorded run,
OpenSTA gave output figures 10 to 30 ps higher at SS than the timer that wrote
the file, while inputs and crossings agreed within 0.2 ps. The checks of runs
r74 and r75 do not repeat that comparison. Sign-off reads the project's
constraints one corner at a time and counts from the register nearest that
corner's mean, so its figures differ from those of the session that writes
the hand-off constraints. The table gives both at the whole block and at the
output that sign-off finds worst.

==================  ==================  ==================  ========  ===========
slack (ps)          where               grade (run)         sign-off  hand-off
                                                                      constraints
==================  ==================  ==================  ========  ===========
setup at SS         whole block         ``dms`` (r74)       +54.6     +36.7
setup at SS         whole block         ``dms_1200`` (r75)  +58.9     +43.2
hold at FF          whole block         ``dms`` (r74)       +14.8     +15.2
hold at FF          whole block         ``dms_1200`` (r75)  +15.1     +15.2
output setup at SS  ``out_valid``       ``dms`` (r74)       +242.5    +202.9
output setup at SS  ``out_eol``         ``dms_1200`` (r75)  +157.3    +142.7
output hold at FF   ``out_r[11]``       ``dms`` (r74)       +36.5     +17.1
output hold at FF   ``scan_out[15]``    ``dms_1200`` (r75)  +47.9     +33.4
==================  ==================  ==================  ========  ===========

In these figures the hand-off constraints give the lower setup slack, by up
to 17.9 ps at the whole block and 39.6 ps at the outputs, and the lower output
hold slack, by up to 19.4 ps, while the whole block's hold lies within 0.5 ps
of sign-off. At the outputs they are therefore the more pessimistic of the
two.

Outline
-------

The abstract is ``CLASS BLOCK`` with its origin at the lower left corner of
the die, so the block's coordinates run from (0, 0) to its size. The long side
runs east to west. The block is placed in orientation N, which keeps the pixel
input on the west edge toward the front end and the pixel output on the east
edge toward the tone mapper.

=================  ======================  ========
item               value                   runs
=================  ======================  ========
die                270.108 x 180.090 um    r74, r75
area               48,643.7 um2            r74, r75
origin             (0, 0), lower left      r74, r75
core inset         1.08 um on every side   r74, r75
=================  ======================  ========

Pins
----

Every signal pin is a shape 0.084 um deep and 0.024 um wide on the die edge,
0.96 um from its neighbours within a group. The LEF gives the exact
positions, and the table below gives their spans, which are the same in runs
r74 and r75.

=====================================  =====  =====  ==============================
pins                                   edge   layer  span (um)
=====================================  =====  =====  ==============================
``in_eol``, ``in_px[39:0]``,           west   M4     y 69.900 to 110.220
``in_sof``, ``in_valid``
``out_b``, ``out_eol``, ``out_g``,     east   M4     y 66.060 to 114.060
``out_r``, ``out_sof``, ``out_valid``
``ring_clk``, ``ring_rst_n``,          north  M5     x 126.876 to 133.596
``ring_sdi``, ``ring_shift``,
``ring_update``, ``ring_sdo``,
``scan_in[15]``, ``scan_out[15]``
``clk``, ``rst_n``                     north  M5     x 134.556, 135.516
``scan_en``, ``test_mode``             north  M5     x 136.476, 137.436
``scan_in[14:0]``, ``scan_out[14:0]``  north  M5     x 12.108 to 256.908, chain 0
                                                     westmost, each chain's
                                                     ``scan_out`` 0.96 um east of
                                                     its ``scan_in``
=====================================  =====  =====  ==============================

The west and east pins are centred on the core's height. No pin is on the
south edge.

Routing over the block
----------------------

The abstract blocks every routing layer from M1 to M9 over the whole outline,
along with the Vt implant layers. The top therefore routes no signal over the
block. It reaches the block only at the edge pins on M4 and M5 and at the
supply pins on M9, and every other top shape must stay outside the outline.
The abstract's check holds that these obstructions cover every wire, via, pin
and cell of the layout.

Supplies
--------

VDD and VSS are the block's only supplies. Their pins are the block's M9
straps, which run north to south over the whole core height. The top's grid
must land on these straps, by pads or by M9 shapes that lie on them. Inside
the block the M9 straps feed horizontal M8 straps over the macros and via
stacks down to the M1 rails in every channel and strip.

=====  =====  ======  =====================================  =================  ========
net    layer  straps  widths                                 extent (y, um)     runs
=====  =====  ======  =====================================  =================  ========
VDD    M9     28      22 of 1.6 um, 5 of 0.72, 1 of 0.736    1.071 to 179.050   r74, r75
VSS    M9     28      22 of 1.6 um, 5 of 0.72, 1 of 0.736    1.040 to 179.019   r74, r75
=====  =====  ======  =====================================  =================  ========

Power and IR drop
~~~~~~~~~~~~~~~~~

The power is that of the final netlist with its parasitics on the testbench's
``workload`` run (sustained full-width lines) at the grade's core period, at
the typical corner (0.7 V), as the sign-off command measures it. The run lasts
82.6 us at 888.9 ps (r74) and 77.4 us at 833.3 ps (r75). The SRAM power comes
from the kit's typical-only macro view plus the power per macro that the
specification adds for IR drop, 2.5 mW at 1.125 GHz and 2.67 mW at 1.2 GHz, so
the total, the rail current and the drop are estimates.

===========================================  =============  ==============
figure                                       ``dms`` (r74)  ``dms_1200``
                                                            (r75)
===========================================  =============  ==============
total power (estimate)                       75.64 mW       80.99 mW
of which SRAM macros (estimate)              55.83 mW       59.50 mW
of which standard cells                      19.82 mW       21.49 mW
current on VDD, and back on VSS (estimate)   108 mA         116 mA
===========================================  =============  ==============

The rail current is the total power over the 0.7 V supply. Both copies of the
block draw it, so the chip grid carries twice this current to the two blocks.

The specification allows a static drop of 3% (21 mV at 0.7 V) on each rail.
The drops of the block and of the chip grid add, so the limit is shared out
between the levels. The block's drop is measured from its M9 pins, which are
taken as ideal sources, to every cell and macro pin. The block's share is its
measured drop, and the chip grid has what is left of the 3% from its bumps to
the block's M9 pins, with both blocks drawing their current.

=====  ==================  ===============  ============  ========  ============
rail   grade (run)         block drop       worst point   share of  left for the
                           (estimate)       x, y (um)     the 3%    chip grid
=====  ==================  ===============  ============  ========  ============
VDD    ``dms`` (r74)       1.67% (11.7 mV)  91.2, 175.2   56%       1.33%
                                                                    (9.3 mV)
VDD    ``dms_1200`` (r75)  1.70% (11.9 mV)  91.3, 174.2   57%       1.30%
                                                                    (9.1 mV)
VSS    ``dms`` (r74)       1.80% (12.6 mV)  268.2, 160.4  60%       1.20%
                                                                    (8.4 mV)
VSS    ``dms_1200`` (r75)  2.61% (18.3 mV)  268.8, 99.4   87%       0.39%
                                                                    (2.7 mV)
=====  ==================  ===============  ============  ========  ============

The block takes at most 1.80% of the 3% on either rail in ``dms`` (VSS) and
2.61% in ``dms_1200`` (VSS). A chip that may take either grade must hold its
own drop to 1.30% (9.1 mV) on VDD and 0.39% (2.7 mV) on VSS, with both blocks
drawing their current, and no chip grid has yet been shown to do so. The
split is therefore an open item of the chip integration. In release 2.0 the
block took at most 2.09% (VDD, run r52) and 1.86% in ``dms_1200`` (VDD, run
r53), so the VSS drop of ``dms_1200`` is the one that grew, by 0.78% against
r53.

The worst VDD drop lies in the north band at x 91 um in both grades, beside
the spine buffer ``clock_spine_2_3_1`` (BUFx16f), at an SLVT inverter
(``_29874_``, INVx2) in ``dms`` and at an OA332x1 (``_30656_``) in
``dms_1200``. The worst VSS drop lies on the east edge in both grades, at the
scan flop ``u_window.s24_sites[11][11]`` (SDFHx1) at y 160.4 um, north of the
east pins, in ``dms`` and at an INVx1 (``_22221_``) at y 99.4 um, among the
east pins, in ``dms_1200``. The chip grid should therefore feed the straps at
the east end of the block well.

Use case and idle
~~~~~~~~~~~~~~~~~

The workload leaves only 3% of its cycles idle. For the chip's budget, ``make
power-cases`` gives the power of the use case, 4K video at 120 frames per
second with its blanking, and of an idle block with both clocks running, each
over a window of its own. The final netlist runs each case in the simulator,
and the window's activity goes into a power run on the sign-off's database and
typical parasitics, with a second run at SS for the leakage. The use case
window holds three frames of 24 lines of 3,840 sites on the line period of the
4K120 raster, with one blanking line behind each frame, and lasts 312,500
cycles in ``dms`` (11.53% blank) and 333,333 in ``dms_1200`` (17.06%). The
idle window holds 4,096 cycles without a cluster or a ring operation. Release
2.0's figures come from run r58 on the layouts of r52 and r53 over the same
windows (mW):

===============================================  ========  ========  ========  ========
``dms``                                          use case  use case  idle      idle
                                                 r74       r58       r74       r58
===============================================  ========  ========  ========  ========
total, with the specification's macro power      72.445    76.736    28.964    59.475
(estimate)
macro power of the specification, 10 x 2.5 mW    25.000    25.000    25.000    25.000
total that the views give (estimate)             47.445    51.736    3.964     34.475
SRAM macros, their view (estimate)               28.193    31.681    1.289     31.551
standard cells                                   19.252    20.056    2.675     2.924
leakage of the standard cells, TT 25 C           0.053     0.066     0.072     0.093
leakage of the SRAM macros, TT 25 C (estimate)   1.289     1.289     1.289     1.289
leakage of the standard cells, SS 100 C          0.399     0.471     0.399     0.471
===============================================  ========  ========  ========  ========

===============================================  ========  ========  ========  ========
``dms_1200``                                     use case  use case  idle      idle
                                                 r75       r58       r75       r58
===============================================  ========  ========  ========  ========
total, with the specification's macro power      74.716    80.612    30.911    63.414
(estimate)
macro power of the specification, 10 x 2.67 mW   26.700    26.700    26.700    26.700
total that the views give (estimate)             48.016    53.912    4.211     36.714
SRAM macros, their view (estimate)               28.194    33.700    1.289     33.570
standard cells                                   19.822    20.212    2.922     3.144
leakage of the standard cells, TT 25 C           0.052     0.068     0.069     0.092
leakage of the SRAM macros, TT 25 C (estimate)   1.289     1.289     1.289     1.289
leakage of the standard cells, SS 100 C          0.394     0.477     0.394     0.477
===============================================  ========  ========  ========  ========

The macros' figures, and with them every total, rest on the kit's typical-only
SRAM view and are estimates. The specification's constant stays in the total
whatever the macros do, as in the sign-off power. The SRAM view has no slow
corner, so the leakage at SS covers the standard cells alone. Release 2.0's
macro clocks ran free, and the view charged every macro on both clock edges in
idle as in the use case. In release 3.0 ``make power-gating`` passed in r74
and r75, counting every macro's clock edges against its accesses in both
windows. Each macro saw as many clock edges in the use case as it had enabled
cycles (276,480), and in idle no macro sees a clock edge, so the macros' view
gives their leakage alone. A copy of the netlist with one macro's gate tied
open failed that check, as it must, in both runs.

Clocks
------

``clk`` must be delivered at the grade's core period or slower, 888.9 ps for
``dms`` and 833.3 ps for ``dms_1200``. ``ring_clk`` must run at 100 MHz
(10 ns), with no phase relation to ``clk``, and not slower. The pixel port
accepts from the 128th core cycle after a core reset, which holds only while
the first settings transfer after the reset ends before that cycle. With the
ring at 100 MHz the transfer takes about 113 core cycles at 1.125 GHz and
119 at 1.2 GHz. With the ring at 90 MHz it takes about 131 cycles at 1.2 GHz,
past the acceptance (specification, Worst-case transfer time).

Each clock drives a separate tree from its north pin. In release 1.0 both
trees were built by the tree builder. Since release 1.1 ``clk`` is built in
both grades as a designed structure, since release 2.0 of root, trunk, spine
buffers and gate-level cells that drive the registers directly, and in
release 3.0 the gate-level cells are ICGx3 and ICGx4 and each SRAM clock has
a gate of its own. ``ring_clk`` has a small structure of its own. The tree
builder grows its trees below the root, below each of the ring's three clock
gates and below one BUFx4 that drives the ring's eight ungated registers, and
delay buffers bring these four gate-level cells to the latest of them, within
4.3 ps in run r74 and 17.1 ps in run r75 on the tree stage's estimate
(physical design notes, Clock structure). The models carry the tree as its
insertion delay, so the top must time them with propagated clocks, and its
tree must deliver ``clk`` to the block's pin early enough that the block's
registers see it together with the front end's and the tone mapper's.

The table gives the clock arrival at the block's register and macro clock
pins, counted from the edge at the clock pin with a BUFx2 driving it, without
OCV derates (as the models give it). Clock gates are inner nodes of the tree
and are left out, the SRAM clock gates among them.

========  ======  ==================  ============  ==========  ========  ============
clock     corner  grade (run)         insertion     registers,  register  SRAM macros
                                      min, max      mean        spread
========  ======  ==================  ============  ==========  ========  ============
clk       SS      ``dms`` (r74)       133.5, 271.7  241.4       58.7      140.4, 171.1
clk       SS      ``dms_1200`` (r75)  133.9, 276.2  256.0       46.2      140.8, 174.2
clk       FF      ``dms`` (r74)       76.6, 191.9   159.1       55.6      79.9, 108.2
clk       FF      ``dms_1200`` (r75)  77.0, 191.3   167.7       48.0      80.3, 111.1
ring_clk  SS      ``dms`` (r74)       186.2, 202.7  199.4       7.2       none
ring_clk  SS      ``dms_1200`` (r75)  220.3, 250.7  242.7       16.8      none
ring_clk  FF      ``dms`` (r74)       106.6, 119.4  115.0       8.5       none
ring_clk  FF      ``dms_1200`` (r75)  124.9, 144.4  138.0       13.5      none
clk       SS      ``dms`` (r52)       144.3, 275.0  252.3       53.8      144.3, 197.0
clk       SS      ``dms_1200`` (r53)  143.2, 273.4  251.1       44.3      143.2, 194.2
========  ======  ==================  ============  ==========  ========  ============

Runs r52 and r53 are release 2.0's layouts, read with the same script.
Figures are in ps. The insertion range runs from the earliest arrival at any
sink to the latest, and the register spread is the latest register arrival
less the earliest. The SRAM column gives the late arrival at the macros'
clock pins. The arrivals at the SRAM clock pins load the tree with the pin
capacitance of the typical-only SRAM view, so they are estimates, and so is
the earliest ``clk`` insertion, which is the early arrival at
``u_raw_lines.u_pair2_odd.u_macro`` in both grades, about 7 ps ahead of its
late one.

The eight ungated ``ring_clk`` registers are the two stages of the ring reset
synchronizer, the ring's request synchronizer, ``u_ring.acknowledge``,
``holding_loaded``, ``new_data`` and ``pending_full``. On the matched BUFx4
they see the clock together with the gated ring registers, and the
``ring_clk`` register spread at SS is 7.2 ps in r74 and 16.8 ps in r75
(21.9 ps and 12.7 ps in release 2.0, runs r52 and r53). In runs r22 and r23
these registers hung straight on the root and saw the clock about 160 ps
ahead of the others, which gave a spread of 171.7 ps and 176.9 ps.

Each SRAM clock passes through the macro's own clock gate (ICGx5), which
stands in the band above the macro's clock pin and is fed through one BUFx2
from the root net, in all ten macros of both grades (runs r74 and r75). The
gate opens on the registered chip enable, so the macro's clock pin sees an
edge only in the cycles of its accesses, and a top that probes the macro
clocks must expect the gaps. The SRAM clocks lead the registers that launch
into them. The lead has a floor, hold into every macro input at FF of at
least 10 ps, and no ceiling, because a longer lead costs only setup into the
macro, which keeps over 500 ps (physical design notes, Clock structure). The
project's clock report gives the lead over the earliest launch register of
each macro, and its macro hold check the hold slack at the SRAM inputs.

==================  ======  ===================  ===============
grade (run)         corner  lead, smallest and   worst hold at
                            largest of the ten   the SRAM inputs
                            macros (ps)          (ps)
==================  ======  ===================  ===============
``dms`` (r74)       SS      57.5 to 96.7
``dms`` (r74)       FF      40.6 to 82.0         +27.3
``dms_1200`` (r75)  SS      69.5 to 98.8
``dms_1200`` (r75)  FF      43.9 to 69.3         +30.2
``dms`` (r52)       SS      31.7 to 92.2
``dms`` (r52)       FF      30.6 to 62.3         +27.4
``dms_1200`` (r53)  SS      46.5 to 102.9
``dms_1200`` (r53)  FF      36.4 to 72.0         +28.8
==================  ======  ===================  ===============

In release 3.0 ``u_fused_lines.u_pair1_even`` has the smallest lead at SS in
both grades, and the worst hold lies at ``u_raw_lines.u_pair1_odd`` in
``dms`` and at ``u_fused_lines.u_pair0_even`` in ``dms_1200``. The sign-off
command measures the skew of the registers on port paths against their mean
arrival, from which the port budgets count.

============================  ==================  =======  =======  =======
sign-off clock figure (ps)    grade (run)         SS       TT       FF
============================  ==================  =======  =======  =======
clk mean arrival, port regs   ``dms`` (r74)       236.4    186.0    157.5
clk mean arrival, port regs   ``dms_1200`` (r75)  249.9    196.1    165.4
clk port register skew        ``dms`` (r74)       21.0     19.5     21.0
clk port register skew        ``dms_1200`` (r75)  18.4     17.4     16.5
ring_clk port register skew   ``dms`` (r74)       4.7      5.1      5.1
ring_clk port register skew   ``dms_1200`` (r75)  7.3      5.6      4.6
clock slew, worst pin         ``dms`` (r74)                31.5
clock slew, worst pin         ``dms_1200`` (r75)           31.5
clk mean arrival, port regs   ``dms`` (r52)       247.2    195.8    166.7
clk mean arrival, port regs   ``dms_1200`` (r53)  245.5    193.2    163.3
============================  ==================  =======  =======  =======

The ``clk`` port register skew stays within its limit of 5% of the period
(44.4 ps in ``dms`` and 41.7 ps in ``dms_1200``), and the ``ring_clk`` one
within 500 ps. The sign-off command's clock skew figure, the widest spread of
one clock's register arrivals at one corner, is 63.4 ps in r74, at SS, and
51.5 ps in r75, at FF, and ``clk`` sets it in both. In runs r22 and r23 the
early ungated ``ring_clk`` registers set it at 169.6 ps and 177.7 ps, and the
``ring_clk`` port register skew at SS was 159.4 ps and 164.3 ps. The matched
BUFx4 brings both down to the figures above.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain, so the block needs no reset
sequencing. Either may be asserted at any time, also while the other domain
runs. In test mode the synchronized resets follow the reset pins, and each
release takes two edges less than the table gives.

==============  ========  ==================================================
reset           domain    first accepted cycle after the release
==============  ========  ==================================================
``rst_n``       clk       the pixel port accepts the cluster sampled at edge
                          ``E0 + 128`` (``E0 + 126`` in test mode), where
                          ``E0`` is the first rising edge of ``clk`` at which
                          ``rst_n`` is sampled high
``ring_rst_n``  ring_clk  ``ring_shift`` and ``ring_update`` take effect from
                          edge ``R0 + 2`` (``R0`` in test mode), where ``R0``
                          is the first rising edge of ``ring_clk`` at which
                          ``ring_rst_n`` is sampled high
==============  ========  ==================================================

What each reset alone clears, and what it leaves, is in the interface
description (Resets).

The first frame after a core reset must start with ``in_sof`` no earlier than
``E0 + 128`` (``E0 + 126`` in test mode). The top may drive both resets from any clock or none, because
each release passes through a synchronizer. Inside the block the constraints
bound the wire from ``rst_n`` to its synchronizer to half a core period
(444 ps in ``dms``, 417 ps in ``dms_1200``) and from ``ring_rst_n`` to 5 ns.
The sign-off command gives the release a recovery slack of +304 ps at SS in
run r74 and +282 ps in run r75.

A reset is asserted asynchronously only at the clear pins of its synchronizer
and reaches every other register through its synchronous reset. The outputs
are therefore undefined at the first rising edge after the reset port falls,
and they are low from the second edge when the fall, taken at one clock edge
at the port, reaches the output registers and their clock gates through the
clear pins before the next edge. ``make check-reset-edges`` times that path at
SS with the derates on the routed layout, and fails if it misses or if the
first edge passes. In runs r86 to r88 its slack is +232.1 ps in ``dms``,
+347.6 ps in ``dms_1200`` and +104.9 ps in ``dms_w``, and above 9 ns for
``ring_sdo``, so every output is low from the second edge. Had it missed,
the half-period bound on the clear pins would still give the third.

Configuration ring
------------------

The ring is 171 bits long, from ``ring_sdi`` to ``ring_sdo``. At a rising
edge of ``ring_clk`` with ``ring_shift`` high it moves one place toward bit 0,
``ring_sdi`` enters at bit 170 and ``ring_sdo`` shows bit 0, so software
shifts bit 0 of the value first. The fields are in the interface description
(Registers). The ring passes data through unchanged while the block is not
updated, so a block behind this one on the same ring is written by shifting
through it, and this block's ``ring_update`` is needed only when its own
settings change. With the two blocks on one ring, the far block's value is
shifted in first and 342 bits make one write of both.

Timing at the boundary
----------------------

The specification budgets the time outside the block for every port, counted
from the mean clock arrival at the block's registers (the sign-off clock
figures above). The hand-off constraints hold these budgets, counted from the
clock pin of the register nearest that mean (Hand-off constraints). The
budgets are the same in both grades.

===================  ==========  ==============================================
port group           clock       budget outside the block
===================  ==========  ==============================================
``in_*``             clk         355 ps after the mean arrival, hold from 0
``out_*``            clk         400 ps before the next edge, hold from 0
``ring_*``           ring_clk    5 ns each way
``scan_in[14:0]``,   clk         355 ps in, 400 ps out (functional mode)
``scan_out[14:0]``
``scan_in[15]``,     ring_clk    5 ns each way (functional mode)
``scan_out[15]``
every port, shift    both        2 ns each way at the 4 ns shift period
===================  ==========  ==============================================

Every port is specified against a BUFx2 driver and a 4 fF load.

The next two tables give the block's figures at its pins, as the models
give them to the top. They are counted from the clock edge at the block's
clock pin, with a BUFx2 on every input, 4 fF on every output and the
specification's 5% derates, and without clock uncertainty, which the top
adds. Each figure is the worst over the group, and the ring inputs are
``ring_sdi``, ``ring_shift`` and ``ring_update``. A negative setup time means
that data may arrive after the edge at the clock pin, because the registers
see the clock later.

=====================  ==================  ========  =========  ========  =========
inputs (ps)            grade (run)         setup SS  hold SS    setup FF  hold FF
=====================  ==================  ========  =========  ========  =========
``in_*``               ``dms`` (r74)       84.2      135.9      37.1      103.8
``in_*``               ``dms_1200`` (r75)  95.3      161.5      31.0      114.1
ring inputs            ``dms`` (r74)       56.2      119.3      29.5      76.9
ring inputs            ``dms_1200`` (r75)  18.0      165.5      8.7       99.9
``scan_in[14:0]``      ``dms`` (r74)       39.6      136.4      -16.6     103.2
``scan_in[14:0]``      ``dms_1200`` (r75)  0.3       159.4      -37.3     113.5
``scan_in[15]``        ``dms`` (r74)       -11.8     92.0       -19.8     59.6
``scan_in[15]``        ``dms_1200`` (r75)  -23.2     116.3      -28.7     73.9
=====================  ==================  ========  =========  ========  =========

=====================  ==================  ===============  ===============
outputs (ps)           grade (run)         clock to output  clock to output
                                           at SS            at FF
=====================  ==================  ===============  ===============
``out_*``              ``dms`` (r74)       301.2 to 483.9   187.3 to 296.2
``out_*``              ``dms_1200`` (r75)  344.6 to 514.8   211.9 to 302.7
``ring_sdo``           ``dms`` (r74)       440.8 to 504.3   249.2 to 284.1
``ring_sdo``           ``dms_1200`` (r75)  413.2 to 488.5   235.8 to 269.8
``scan_out[14:0]``     ``dms`` (r74)       325.6 to 441.8   202.2 to 268.8
``scan_out[14:0]``     ``dms_1200`` (r75)  337.7 to 456.5   210.5 to 273.0
``scan_out[15]``       ``dms`` (r74)       300.2 to 346.7   166.0 to 190.4
``scan_out[15]``       ``dms_1200`` (r75)  334.5 to 386.2   183.8 to 210.5
=====================  ==================  ===============  ===============

Against the budgets, the sign-off command gives the outputs a setup slack of
+242.5 ps at SS (``out_valid``) and a hold slack of +36.5 ps at FF
(``out_r[11]``) in run r74, and +157.3 ps (``out_eol``) and +47.9 ps
(``scan_out[15]``) in run r75. The inputs' hold times of up to 136 ps in
``dms`` and 165 ps in ``dms_1200`` are met because the budgets count from the
mean register arrival. A top that launches the pixel inputs from registers
clocked well before the block's registers will miss hold, so the tree of the
front end and the tone mapper must be balanced to the block's insertion delay.

Note that the models' setup and hold times already carry the block's 5%
derates, while their clock to output does not and takes the derates that the
top sets. A top that times the models without the specification's 5% cell
derates sees every clock to output about 5% too early (about 24 ps at SS on
``out_*`` in run r74 and 26 ps in run r75). ``rst_n`` and ``ring_rst_n``
have a setup arc in the models for their release bound and no hold arc.
``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds
them low.

Scan and test
-------------

Full scan uses 16 chains. In shift mode ``scan_en`` and ``test_mode`` are
high and both clocks run at 4 ns. The kit's scan flops have an inverting
output, so a chain of odd length gives its data out inverted. In functional
mode each ``scan_out`` follows the last flop of its chain, so the top must not
use it there. The ``clk`` chains differ in length between the grades, so the
tester must use the lengths of the grade that it tests. The unused spare flops
are in no chain. A metal-only change that uses spare flops stitches them into
one ``clk`` chain, which then grows by their count, and comes with its own
chain list.

=================================  ==================  ========  =======  ========
chains                             grade (run)         domain    length   output
=================================  ==================  ========  =======  ========
1, 3, 6, 8, 11 and 13              ``dms`` (r74)       clk       409      inverted
0, 2, 4, 5, 7, 9, 10, 12 and 14    ``dms`` (r74)       clk       408      as in
0 to 6 and 8 to 14                 ``dms_1200`` (r75)  clk       409      inverted
7                                  ``dms_1200`` (r75)  clk       408      as in
15                                 both (r74, r75)     ring_clk  519      inverted
=================================  ==================  ========  =======  ========

The models leave the shift mode out. The top times it with the block's netlist
and parasitics read flat into the chip's netlist (``dms.v`` and
``dms_SS.spef``, read with ``read_spef -path`` for each instance), with its
shift clocks at 4 ns, ``scan_en`` and ``test_mode`` held high, and the kit's
libraries of one corner in each session, at SS and at FF. Sign-off times the
shift mode against ``dms_shift.sdc``, which gives every port 2 ns outside the
block on each side, so a top that keeps its scan wiring and tester paths
inside these 2 ns needs no more from the block. The sign-off command gives the
shift mode a setup slack of +667.6 ps at SS and a hold slack of +14.8 ps at FF
in run r74, and +601.2 ps and +14.9 ps in run r75, where the smallest shift
hold runs from ``ring_rst_n`` to ``u_ring.new_data``. The removal of the ring
reset at its synchronizer keeps +34.9 ps at FF in r74 and +28.1 ps in r75.
The hold margin inside the block is thin in both modes, so flat timing at the
top with the chip's clock tree is where it is confirmed.

Spare cells and metal-only changes
----------------------------------

The base layers of both grades hold groups of spare cells, so that a later
change can be made in the metal and via masks alone, on the base layers of
this release. Each group holds 22 LVT cells: two each of INVx2, NAND2x1,
NOR2x1, AOI22x1, OAI22x1 and the scan flop SDFHx1, one each of BUFx2, BUFx4,
BUFx8, XNOR2x1, FAx1, the delay cells HB2xp67 and HB4xp67 and the clock gate
ICGx1, and a tie high and a tie low of its own (physical design notes, Spare
cells). The spares are in the netlist and the GDS with every
input tied and every output open. They have no timing arc to a port and only
add leakage, which the power figures above include.

===================================================  =============  ==============
figure                                               ``dms`` (r74)  ``dms_1200``
                                                                    (r75)
===================================================  =============  ==============
groups                                               71             71
spare cells                                          1,562          1,562
of which spare flops                                 142            142
placed cells, spares included                        30,903         31,614
farthest register from a group                       21.3 um        21.2 um
fewest groups within 40 um of a register of the      8              8
reserved ranks
===================================================  =============  ==============

A metal-only change can:

* change the function of the ranks that the next change is expected to touch
  (``u_vresample`` s10 and s11, ``u_motion`` s15 to s17) by about the size
  planned for it, since every register of these ranks has at least 8 groups
  within 40 um.
* add a buffer or delay cell beside any register of the block, for drive or
  for hold, since every register lies within 25 um of a group.
* add register bits with spare flops, each clocked from the output net of
  its rank's gate-level cell, or through its group's clock gate copying that
  cell, and stitched into a ``clk`` chain.

It cannot:

* use a cell that the groups do not hold, another drive strength or another
  Vt, or more spares than lie near the logic that it changes.
* move, resize, add or remove a cell.
* change a pin, the pin order or the outline, which its sign-off holds frozen
  with the base layers.

The abstract, the pins and the supply straps of a changed block therefore stay
as handed off, while its GDS, netlist, parasitics and timing models change,
and a change that uses spare flops lengthens one ``clk`` chain.

Each grade's hand-off GDS is streamed from the final DEF of its run, whose
SHA-256 is recorded in ``runs/base_checksums.tsv``. The release runs r74 and
r75 rebuilt the final DEFs of runs r68 and r69 byte for byte, so one checksum
serves each pair. ``make eco`` stops when the base of a change has another
checksum, unless the change is run as not proven, and the sign-off report of
a run lists the checksum of the DEF that it signed off. The start of a change
can therefore be checked against the GDS that the chip took. The GDS's own
checksum differs between two streams of the same DEF, because a GDS holds the
time it was written.

=======================  ================================================================
grade (runs)             SHA-256 of ``final/dms.def``
=======================  ================================================================
``dms`` (r68, r74)       a61dad83aa1f810f3590b33c43915bcbd88dbc8dc40fb07b0793c23c15432273
``dms_1200`` (r69, r75)  1298d104823c43856613ee505bd553977d3c88686f438459ab772ec171d10cff
=======================  ================================================================

Reference model
---------------

``model/dms_model.py`` is the bit-exact model of the block (doc/model.rst),
plain Python 3 without packages. It reads the pixel port of every core cycle
and gives the expected output ports of every cycle. To check a copy of the
block in a chip simulation, capture its ports once a cycle, just before each
rising edge of ``clk``, into a ``$readmemh`` file of one hexadecimal word per
cycle, bits [39:0] ``in_px``, 40 ``in_valid``, 41 ``in_sof``, 42 ``in_eol``
and 43 ``rst_n``, and run the model on it with ``N_GREEN`` 9::

    python3 model/dms_model.py capture/stimulus.hex --ring capture/ring.hex \
        --n-green 9 --period-ns 0.8333 --output capture/expected.hex

``--period-ns`` is the core period of the capture, 0.8889 (the default) for
the grade ``dms`` and 0.8333 for ``dms_1200``, since the ratio of the core and
ring clocks decides which frame an update reaches.

Each word of ``expected.hex`` holds ``out_r`` in [15:0], ``out_g`` in
[31:16], ``out_b`` in [47:32], ``out_valid``, ``out_sof`` and ``out_eol`` in
bits 48 to 50, a data known bit 51 and a check bit 52. The captured outputs
of each cycle must equal these wherever the bits allow: the sideband where the
check bit is set, the channels where the data known bit is set. ``--compare``
takes a file in the model's format, flags included, so a capture is
compared by this rule instead.

``ring.hex`` lists the ring operations of the capture with their start cycles
in the form that the verification description gives (Case files and Ring
operations). Without ``--ring`` every frame runs with the reset values of the
settings.

The model rests on the specification's numbers in these places, and a
capture that departs from them is not modelled.

===============================  =============================================
number                           where it acts
===============================  =============================================
latency 31 cycles                position of every output pixel
first accepted cycle ``E0+128``  clusters ignored after a core reset
lines of 4 to 4,096 clusters,    line parse and frame starts
frames of at least 8 rows
171 ring bits, field positions,  settings decoded from ``ring.hex``, and every
reset values                     frame without a named update
``clk`` at ``--period-ns``,      which frame an update applies to, with the
``ring_clk`` 10 ns               512-cycle bound of the interface widened by
                                 12 ns on both sides (``generate_cases.py``)
===============================  =============================================

The model also places the ring edges at the testbench's phase (the first at
5 ns). A capture with ring traffic must therefore run ``clk`` at 888.9 ps and
``ring_clk`` at 10 ns in that phase. With other periods the pixels of a frame
are still right for the settings it ran with, but the model cannot tell which
update a frame near it received.

Checks of the views
-------------------

``make handoff`` runs the checks below on every run, and each check must also
fail on a bad copy of its view. Once the layout exists, the whole target took
266 s in run r74 and 204 s in run r75, each with the other grade's run sharing
the machine.

===========  ================================================  ===================================
view         compared                                          bad copy that must fail
===========  ================================================  ===================================
abstract     every RTL port with its direction, each port on   first input turned to an output,
             its edge and layer (west M4, east M4, north M5),  width and height swapped, the M5
             pin shapes equal to the DEF's pins, the outline   obstruction removed
             equal to the DEF's die at (0, 0), VDD and VSS
             on M9 alone, and every wire, via, pin and cell
             of the DEF inside the obstructions of its layer
netlist      every port with the RTL's name, direction and     first output turned to an input
             width, and no other port
models       both read back in OpenSTA; every RTL port with    the FF model read in place of the
             its direction; setup and hold on every clocked    SS one
             input, clock to output on every output, both
             clock tree paths on ``clk`` and ``ring_clk``;
             port figures and insertion delay against the
             routed block; FF faster than SS at every output
constraints  worst setup and hold slack of each mode at SS     ``func.sdc`` of the project read
             and FF, at every port, every crossing and the     alone (it reads ``CORE_PERIOD``);
             whole block, with the project's constraints and   the same with the period filled in
             with the hand-off copy, at most 0.5 ps apart      (it sources a file); a copy with
                                                               one input budget 10 ps longer
===========  ================================================  ===================================

The hand-off constraints are read, here and for the models, in a session that
refuses to source any file and has no ``CORE_PERIOD`` in its environment, as a
top with nothing of the project around it would read them.

For the models, the routed block is timed at each corner in a separate
session, on the final database with ``dms_SS.spef`` and ``dms_func.sdc``,
with every port delay set to zero at the clock pin and no
uncertainty. Each model is read into a wrapper with the model's ports and the same
clocks, driver, load and derates, and must give the same figures. The figures
are the setup and hold times of every input group and of ``in_valid``,
``in_px[39]`` and ``ring_sdi``, the latest and earliest clock to output of
every output group and of ``out_valid``, ``out_r[0]`` and ``ring_sdo``, and
the earliest and latest insertion delay of both clocks, 32 figures at each
corner. The tolerance is 3 ps. A model differs from the routed block only
where the top's slew or load falls between the points of its tables, which at
the specification's driver and load gave at most 0.78 ps in both runs r74 and
r75, on the latest ``clk`` insertion delay at SS. Leaving out the 5% derates
moved a clock to output by 18 ps or more at SS and 9.6 ps or more at FF in
the views before release 1.1, which runs r74 and r75 do not measure. The FF
model read at SS moves every figure by 10.2 ps or more in r74 and by 7.7 ps
or more in r75, the least in both on the setup time of ``scan_in[15]``. A
model of the wrong corner therefore fails on every figure, while
interpolation stays under 0.8 ps, and the 3 ps tolerance stays below the 8 ps
hold uncertainty.

Signal wires are taken along their centre lines and supply wires with their
width. Not compared: the obstructions on the cut layers, the supply pins'
shapes against the DEF's (only their layer and use), the models' figures at
other drivers and loads than the specification's, the recovery and removal
of the resets, the minimum period and pulse width arcs, the shift mode (which
the models leave out), the GDS against the abstract (sign-off compares the
GDS with the database), the hand-off constraints' slacks in any timer other
than the one that wrote them, and the SPEF, which is checked only for being
present and not empty.

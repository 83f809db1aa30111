First placements of the wide-word derivative
============================================

Runs w1 to w4 took the first RTL of ``dms_w`` (main at 9169761) through synthesis, the two-row
floorplan, macros, pins, taps, the grid, the scan swap, global placement, cloning, spares,
stitching, repair and detailed placement, and then through ``make flow-congestion``, a global route
of the detailed placement with the routing stage's layer adjustments. Clocks are ideal, since no
tree is built. Timing is the flow's own at SS with the scan flops, the clock gates, the 5% derates
and the 3% setup uncertainty of ``func.sdc``, on placement estimates. Each run used 8 threads and
seed 1 in ``build/dms_w/``.

Size and outline
----------------

Synthesis gave 26,311 cells, of which 10,311 are registers and 10 are macros. By the plan's measure
the netlist holds 4,549.0 um2 of cells, the scan swap adds 751.4 um2 for 10,307 flops and the taps
about 218.0 um2, so 5,518.4 um2 enter the floorplan against the plan's 5,940 um2. That is too
small for 53% in an outline that holds the two rows, so the die is the least 3:2 rectangle that
does, and the netlist fills 48.88% of its 11,289.9 um2 placeable area.

The two rows take 168 um, and the south row stands 24 nm above the core's edge to put the SRAM pins
on M4 tracks, so the core must hold 623 rows of 0.27 um (168.21 um) rather than 168.00 um. The die
is therefore 255.528 x 170.370 um (43,534 um2), not the plan's 255.24 x 170.16 um, and the north
row's top lies 0.186 um below the core's edge.

The channels' grids are joined by a ring of M8 and M9 in the die's margin, because M8 straps over
a channel would stop the stacks of the other net's rails, and with the straps over the macros
alone every channel was an island of its own (ten parts on each net at the grid check). With the
ring both nets passed the grid check as one piece. The static drop was not computed.

Runs
----

====  ============================  ========  ========  ========  ===========  =======================
run   columns west to east          overflow  tightest  wire      bus nets     setup / hold at
                                    (gcell    gcell     length    over 10 um,  placement (ps)
                                    edges)              (um)      90th pct
====  ============================  ========  ========  ========  ===========  =======================
w1    every column faces west       3         93%       381,291   1,048,       +8.8 / +4.0
                                                                  19.95 um
w2    fused columns face east       18        85%       359,462   895,         +15.2 / +4.5
                                                                  13.11 um
w3    fused columns face each       15        91%       343,621   796,         +16.0 / +4.4
      other across ch4                                            11.97 um
w4    as w3, word registers held    10        90%       394,576   751,         -140.0 / +5.0
      in 5 um strips at the pins                                  11.40 um
====  ============================  ========  ========  ========  ===========  =======================

The overflow is the router's figure after its congestion passes, every edge with free tracks left,
and the tightest gcell is the router's share of what detailed routing can fill. The maps and bus
lengths come from ``flow/report_congestion.py`` on the router's own segments, with the tracks of
each gcell counted from the layer pitches less the adjustments and M2 to M4 taken away over the
macros.

w1 (commit 3e29e6a) faced every column west, so that each column's pins meet a channel of its
own and the east strip holds the demosaic alone. The buses of the raw macros stayed at their pins,
but the fused macros' read words go east to the window, and 140 of fused 3's read registers were
placed in the east strip, 35 um from their pins across the macro. Their 256 wires are the hot band
over the fifth column at mid height, the tightest gcell of the run (93% at 219, 96 um):

.. image:: w1_congestion.png

w2 (4f37911) faced the two fused columns east. The fused write buses' 90th percentile fell from 37
to 39 um in three of the four macros to 5 to 15 um, and fused 2 and 3's read buses' from 44 and 46
um to 15 and 18 um. Of fused 0 and 1, 30 and 55 read registers still sit behind their column in the
motion channel, beside site multiplexers whose select buffers were placed there. The pins of fused
0 and 1 made ch4 the hottest channel (3.6% of its gcells over 90%):

.. image:: w2_congestion.png

w3 (fed2f87) faced the fused columns each other across ch4, widened to 1.75 shares, and left the
east strip without pins, with the widths following w2's placed area. Against w2, overflow fell
from 18 to 15 gcell edges, ch4's gcells over 90% from 3.6% to 2.1%, the wire length by 4.4% and
the bus nets over 10 um from 895 to 796, at the cost of a tighter gcell (91% against 85%) at the
pins of fused 0 and 1. The raw channels look the same in both:

.. image:: w3_congestion.png

=======  ==================  =======  ======  ==========
region   cells um2 (w3)      util %   mean %  gcells
                                      route   over 90%
=======  ==================  =======  ======  ==========
west     630.8               50.7     25.7    0.53%
ch1      637.5               51.4     25.7    0.32%
ch2      589.8               47.6     21.1    0.17%
ch3      1,231.1             49.4     17.7    0
ch4      1,235.4             56.8     35.9    2.05%
east     1,531.5             54.3     32.2    0.23%
=======  ==================  =======  ======  ==========

By the registers' area, binning placed in the west strip, the raw line registers in the west
strip, ch1 and ch2, motion, blend, the ring and settings in ch3 (the channel nearest the north
pins' middle), the fused line registers in ch4 and the window, demosaic and output registers in the
east strip. The input unit's registers split between the west strip and ch3. The worst setup path of w3 runs from
the window to the direction unit, as in the release::

    Startpoint: u_window.s24_sites[6][4]$_DFF_P_
    Endpoint:   u_direction.s25_gradient_v[14]$_DFF_P_
                             816.2   data arrival time
                             832.2   data required time
                              16.0   slack (MET)

The macros' own paths keep over 470 ps at placement: +584.5 ps from ``rd_out`` into the read
registers, +474.1 ps into ``wd_in`` and +562.9 ps into the address and controls.

.. image:: w3_layout.png

w4 (a38f188, taken back by 9231dbe) held each macro's word registers and its ``wd_in`` drivers in
a 5 um strip beside its pins. The longest bus net fell from 58.7 to 37.1 um and the fused read
buses' 90th percentile to 14 to 16 um, but the fused column select, which picks each macro's site
lane from its read or write word and rotates the four macros' lanes into rows in one cycle, then
ran the full height of ch4 and missed by 140 ps::

    Startpoint: u_fused_lines.delayed_column[20][2]$_DFF_P_
    Endpoint:   u_fused_lines.s21_column[10]$_DFF_P_
                             972.2   data arrival time
                             832.3   data required time
                            -140.0   slack (VIOLATED)

Judgment
--------

The flow stands at w3: raw columns facing west into channels of their own, fused columns paired
across ch4. Pin density is local to the pin edges of ch4 and the raw channels and ends at global
route with 15 gcell edges over the adjusted capacity, all on M3 with free tracks, so the channels
were not widened further. The bus median is 5.7 um, but 796 nets exceed 10 um. The longest are
fused 0 and 1's read bits behind their column and raw bits displaced along the channel, and
holding them at the pins costs the fused column select 156 ps.

The same flow on the RTL of 5343ca4, which takes two terms out of the fused read source, gave
5,485.5 um2 (48.59%), placed setup of +41.0 ps, 19 gcell edges of overflow with 84% in the tightest
gcell, 1.2% of ch4's gcells over 90% and 860 bus nets over 10 um, so the pairing of w3 holds there.

Not checked: no clock tree, routing or sign-off was run, the static drop of the ring grid was not
computed, and the maps approximate the router's capacity from the track pitches.

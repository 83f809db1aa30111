Physical design
===============

Landrail-DMS is one flat hard macro in the ASAP7 kit. Its ten SRAM macros
fill most of the die, so the floorplan is set by the macros and the logic
lives in the channels between them, in strips at the west and east edges and
in a band along the north edge.

Outline
-------

Utilization is counted as the plan defines it: the standard-cell area of the
netlist that enters the floorplan (scan flops and tap cells included, no
fill, tree or repair buffers) over the core less the macros grown by a 2 um
halo. The outline is the 3:2 die, long side east-west, whose core gives 53%
by this measure. ``flow/floorplan.py`` solved for it from the synthesized
cell list until RTL freeze. Since then the die height is a setting
(``FP_DIE_HEIGHT``), so every later netlist is placed in the frozen outline of
270.108 x 180.090 um, and the script reports the utilization that it gives
(53.05% after the ring reset change).

At N_GREEN = 9 (run p2 in runs/), the netlist holds 3,313 um2 of cells. The
scan swap adds 482 um2 and the taps about 299 um2, so the placeable area is
7,794 um2 and the die is 270.486 x 180.360 um (48,785 um2) with the core
1.08 um inside it. The ten macros take 10 x 20.33 x 166.6 = 33,870 um2, or
about 70% of the die, which is why the sign-off command's utilisation_pct
reads far higher than 53%.

Regions
-------

The macros stand upright on the south edge of the core, west to east raw 0,
raw 1, raw 2, fused 0 and fused 1. The even macro of each pair is mirrored,
so its pins face the odd macro's across the pair's channel. Pairs stand back
to back 2 um apart. The width left over is shared out by weight: one share
for the west strip and for each pair channel, three for the motion channel
between raw 2 and fused 0, and four for the east strip, which holds most of
the demosaic. The north band is what is left above the macros.

=========  ==========  ======================================================
region     rows (um)   logic
=========  ==========  ======================================================
west       4.4         input registers, line parse, binning
raw 0-2    6.4 each    raw pair address, write and read registers, resampler
motion     11.2        motion detector and blend
fused 0-1  6.4 each    fused pair registers, window
east       11.4        direction, green, chroma, output registers
band       11.6        ring, settings, clock trunk, overflow of the demosaic
=========  ==========  ======================================================

The band is lower than the 24 um first planned, because that plan assumed
about 50,000 cells and the design has about 28,000 (the planned size as
corrected at the first placements), while the macros stay the same.

Timing budgets
--------------

The core period is set by the speed grade, 888.9 ps in ``dms`` and 833.3 ps in
``dms_1200``. The constraints take it from ``CORE_PERIOD`` and set the setup
uncertainty to 3% of it, rounded up to 0.1 ps. Cells and nets carry 5%
derates, and the SRAM macros, which have only a typical view, carry 10%.

==============================================  ========  ============
budget (ps)                                     ``dms``   ``dms_1200``
==============================================  ========  ============
core period                                     888.9     833.3
setup uncertainty                               26.7      25.0
pixel input, west pins to input registers       507       453
pixel output, output registers to east pins     462       408
SRAM read, after the access                     622       568
``rst_n`` release bound                         444       417
clock crossing bound                            888.9     833.3
==============================================  ========  ============

* Pixel input: 355 ps of the period lie outside the block, so the path from
  the west pins to the input registers has the period less 355 ps and the
  uncertainty.
* Pixel output: 400 ps lie outside, so the output registers' clock-to-output
  and the wire to the east pins have the period less 400 ps and the
  uncertainty.
* SRAM read: 218 ps of access, 240 ps with the derate, into a register
  beside the macro. The period less the uncertainty and the access is left
  for the wire, the register's setup and the clock skew.
* SRAM inputs: the macro needs 50 ps of setup and 50 ps of hold. Its clock is
  taken 50 ps ahead of the earliest register that drives its inputs at SS,
  which gives the read path that time and covers the hold (Clock structure).
  At FF the lead shrinks to about 28 ps, so those launch registers stay LVT
  (review finding R10).
* Resets and crossings: the release of ``rst_n`` is bounded by half a core
  period, rounded to the ps, and each crossing into a synchronizer or the
  staging registers by one core period.
* Ring: 5 ns of the 10 ns ring period lie outside on each ring port.
* Hold: repair behind the tree keeps 14 ps (``HOLD_MARGIN``) and the routed
  ECO 13 ps (``ECO_HOLD_MARGIN``), so that routed hold at FF stays at 10 ps
  or more, because flat timing of the chip reads hold inside a block a few ps
  worse than the block alone.

Clock structure
---------------

The core clock is built as a fixed structure on the placed design, the same
recipe in both grades (``flow/cts.tcl``). Every register of ``clk`` sees the
same five stages from the pin: root, trunk, spine buffer, gate-level cell and
leaf buffer. The settings are those under the clock tree in
``flow/settings.mk``.

=============  ==========================  ======================================================
stage          cell (setting)              placed
=============  ==========================  ======================================================
root           BUFx16f                     in the band below the ``clk`` pin
               (``CTS_ROOT_BUFFER``)
trunk          BUFx16f                     in the band, one for every ``CTS_TRUNK_FANOUT`` (2)
               (``CTS_TRUNK_BUFFER``)      spines, midway between them
spine          BUFx16f                     ``CTS_SPINE_BUFFERS`` (2) on each spine, each in the
               (``CTS_SPINE_BUFFER``)      middle of the lengths that it drives
gate level     clock gate or BUFx4         at the centroid of its registers, one for every
               (``CTS_MATCH_BUFFER``)      ``CTS_GATE_MAX_LEAVES`` (1) leaf of a tap
leaf           BUFx8                       at the centroid of a run of at most
               (``CTS_LEAF_BUFFER``)       ``CTS_CLUSTER_SIZE`` (20) registers
delay          BUFx2                       in front of a gate-level cell, one for every
               (``CTS_DELAY_BUFFER``)      ``CTS_DELAY_STEP`` (20 ps) that it is early
SRAM clock     BUFx4                       in the band above the macro's clock pin
=============  ==========================  ======================================================

The spines are found from the placed macros: the west strip, each channel
between two macros and the east strip, eight in all. Each spine is cut into
``CTS_SPINE_SEGMENTS`` (3) lengths below the band, and the band above the
macros is a fourth length of every spine. A register's tap is its spine and
length, where a register in the band belongs to the spine nearest it. The
upper spine buffer drives the band and the upper length, the lower one the two
lower lengths. The root, trunk and spine buffers stand midway between the
nearest VDD and VSS straps of M9, found from the supply nets, because a
BUFx16f draws its current through one rail row: 2.5 um from its VSS strap in
the east strip it raised the VSS drop to 3.18% (run r20), and midway between
the straps the drop is 2.65% at most (runs r27 and r28).

Each of the 14 clock gates of ``clk`` is copied so that every tap that holds
its registers has a gate of its own for every leaf buffer. A copy takes the
gate's enable and test enable and stands among its registers. Every gate then
drives one leaf, so the gates' delays differ little; with three leaves to a
gate they spread by about 30 ps and routed setup came out 7 to 22 ps lower
(runs r16 and r17). The ungated registers of a tap hang on BUFx4 buffers at
the same level, one for every leaf buffer, which gives them a delay matched to
the gate's where a tap straight on the spine would be shorter and earlier. The registers of a
gate at a tap, and the ungated registers of a tap, are sorted along the longer
side of their spread and cut into even runs, one for each leaf buffer.

The structure serves setup timing between units. The 5% derate applies to
every part of the launch and capture clock paths below their common point, so
two registers whose paths part at the root see nearly all of the insertion
derated, while two that part below the spine buffer see only the last stages.
Units in one tap therefore share their path down to the spine buffer, and
gated and ungated registers see the same stages, so that a clock gate does not
set its registers apart from their neighbours. A deep common point and a short
insertion keep the skew that setup timing sees small.

Once the structure stands, the registers of every gate-level cell are timed
at SS. A cell whose registers' mean arrival lies more than
``CTS_BALANCE_TOLERANCE`` (10 ps) ahead of the latest cell's gets delay
buffers in front of it, rounded down so that no branch overtakes the latest.
This is repeated up to ``CTS_BALANCE_ROUNDS`` (3) times against the latest
mean of the first round. The early branches are delayed to meet the latest,
since the latest could be made earlier only by a shorter wire, and its wire is
set by how far its tap lies from the pin.

The SRAM clock pins are taken off ``clk`` before the structure is built. Each
SRAM is then clocked through its own BUFx4 above the macro, driven from the
net of the spine of its channel (its spine buffer or a delay buffer ahead of
a gate copy) that brings the SRAM clock closest to ``MACRO_CLOCK_LEAD`` (50
ps) ahead of the earliest of the macro's launch registers at SS. The lead
counts from the earliest register and not from their mean, because the hold
at the SRAM inputs is set by the register with the least lead, and at FF the
lead is only about 56% of its SS value. The lead meets the SRAM's hold on its
520 inputs without hold cells. Every stage after the tree fails if a launch
register is SLVT.

``ring_clk`` has its own small structure. Its eight ungated registers hang on
one BUFx4 at their centroid, as the core's ungated registers do, and the tree
builder grows a tree below the root, below that cell and below each of the
ring's three clock gates, with the buffers of ``CTS_BUFFERS``, leaf clusters
of ``CTS_CLUSTER_SIZE`` (20) within ``CTS_CLUSTER_DIAMETER`` (30 um) and a
skew bound of ``CTS_MAX_SKEW`` (30 ps). The builder balances none of these
nets against another, so the same matched delay as the core's then brings the
four gate-level cells of the ring toward the latest one. Its last round found
them within 10.8 ps of the latest in run r27 and 16.0 ps in run r28. The
ring's port registers must lie within 200 ps of each other in shift mode.
Without the matched cell the ungated ones hung straight on the root, about
160 ps ahead of the gated ones at SS (runs r22 and r23). With it the ring's
port register skew at SS is 11.0 ps in run r27 and 11.8 ps in run r28.

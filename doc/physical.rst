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

The core period is 888.9 ps, less 26.7 ps of setup uncertainty (3%), with
5% derates on cells and nets and 10% on the SRAM macros, which have only a
typical view.

* Pixel input: 355 ps of the period lie outside the block, so the path from
  the west pins to the input registers has about 507 ps.
* Pixel output: 400 ps lie outside, so the output registers' clock-to-output
  and the wire to the east pins have about 462 ps.
* SRAM read: 218 ps of access, 240 ps with the derate, into a register
  beside the macro, leaves about 600 ps for the wire, the register's setup
  and the clock skew.
* SRAM inputs: the macro needs 50 ps of setup and 50 ps of hold. Its clock is
  taken about 50 ps ahead of the registers that drive its inputs at SS, which
  gives the read path that time and covers the hold. At FF the lead shrinks
  to about 28 ps, so those launch registers stay LVT (review finding R10).
* Ring: 5 ns of the 10 ns ring period lie outside on each ring port.

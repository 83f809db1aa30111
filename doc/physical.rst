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
  At FF the clock comes only 29.8 ps ahead at the least in run r29
  (``dms``) and 15.1 ps in run r30 (``dms_1200``), so those launch registers
  stay LVT (review finding R10).
* Resets and crossings: the release of ``rst_n`` is bounded by half a core
  period, rounded to the ps, and each crossing into a synchronizer or the
  staging registers by one core period.
* Ring: 5 ns of the 10 ns ring period lie outside on each ring port.
* Hold: repair behind the tree keeps 14 ps (``HOLD_MARGIN``) and the routed
  repair 13 ps (``ECO_HOLD_MARGIN``), so that routed hold at FF stays at
  10 ps or more, because flat timing of the chip reads hold inside a block a
  few ps worse than the block alone. Sign-off reads 13.2 ps in run r29 and
  15.0 ps in run r30.

The routed repair times on the parasitics that OpenROAD extracts from the
filled layout's DEF with the platform's rules and via resistances, as
sign-off does. The flow's own extraction, which the stages before it use, read
16% less coupling on the clock wire from the trunk down to the spine of
channel 6 (the second fused pair's) than sign-off, and 21.4 ps of hold at FF
on a path behind it where sign-off read 8.0 ps, below the 10 ps that the
margin is meant to keep.

Clock structure
---------------

The core clock is built as a fixed structure on the placed design, the same
recipe in both grades (``flow/cts.tcl``). Every register of ``clk`` sees four
stages from the pin: root, trunk, spine buffer and gate-level cell. The
gate-level cell drives its run of registers directly. The settings are those
under the clock tree in ``flow/settings.mk``.

=============  ==========================  ======================================================
stage          cell (setting)              placed
=============  ==========================  ======================================================
root           BUFx24                      in the band below the ``clk`` pin
               (``CTS_ROOT_BUFFER``)
trunk          BUFx24                      one for each group of ``CTS_TRUNK_GROUPS``, at the
               (``CTS_TRUNK_BUFFER``)      centroid of its spine buffers
spine          BUFx16f                     one for every ``CTS_SPINE_FANOUT`` (20) gate-level
               (``CTS_SPINE_BUFFER``)      cells of a tap, at their centroid's height
gate level     ICGx3 or ICGx4              at the centroid of a run of at most 10 registers in
               (``CTS_NARROW_GATE``,       the pair channels and the west strip (ICGx3) and 16
               ``CTS_WIDE_GATE``)          (ICGx4) in the
                                           band, the motion channel and the east strip
delay          BUFx2 or BUFx3 in front of  matched within a spine buffer's group on the
               a gate, BUFx4 or BUFx3 in   placement, and between spine buffers on the global
               front of a spine buffer     routes
SRAM clock     ICGx5 (``CTS_MACRO_GATE``)  the macro's own clock gate, in the band above its
gate           behind one BUFx2            clock pin, fed through the buffer from its trunk
               (``CTS_MACRO_FEED``)        or the root
=============  ==========================  ======================================================

The spines are found from the placed macros: the west strip, each channel
between two macros and the east strip, eight in all. Each spine is cut into
``CTS_SPINE_SEGMENTS`` (3) lengths below the band, and the band above the
macros is a fourth length of every spine. A register's tap is its spine and
length, where a register in the band belongs to the spine nearest it. The
root, trunk and spine buffers stand midway between the nearest VDD and VSS
straps of M9, found from the supply nets, because a large buffer draws its
current through one rail row (run r20 raised the VSS drop to 3.18% with a
BUFx16f 2.5 um from its strap).

Each clock gate of ``clk`` is copied for every run of its registers at each
tap, so that every copy drives a compact run directly. A tap's registers of
one gate are halved across the longer side of their spread until each part
holds at most the region's run size. The ungated registers of a tap hang in
the same runs on ``clock_free_*`` cells, which are ICGx5 gates whose enable
and test enable are tied high by a TIEHIx1 of their own, so that gated and
ungated neighbours see the same cell and the same load. The pair channels'
and the west strip's rows are 2.35 to 2.4 um wide between the halos, which
the 2.592 um DC gates do not fit, so the master is a setting per region. The
wide regions take ICGx5 too: ICGx8DC drove 20 registers about 10 ps faster,
but its 5.75 fF clock pin, against 2.13 fF, loaded the spines until their
gates came 130 ps late (run r44).

The trunks are grouped by data flow, so that units that exchange data share
their path down to the trunk buffer and the 5% derates apply only below it:
the west strip with raw 0, raw 1 with raw 2 and the motion channel, the two
fused channels, and the east strip alone. With the east strip under the fused
pairs' trunk, that trunk's 17 loads saw slow slews at its far branches, and
its spine buffers came 30 ps late (run r47). The root, trunk and spine nets
run on M6 and M7 (``CLOCK_LAYERS``) with twice the width and spacing
(``CTS_TRUNK_WIDTH``, ``CTS_TRUNK_SPACING``). The clock wires are estimated
at half M6's resistance for that rule (``CLOCK_WIRE_RC``).

The gate-level cells are matched within their spine buffer's group at the
tree stage: a cell whose registers' mean arrival at SS lies more than
``CTS_BALANCE_TOLERANCE`` (8 ps) ahead of the group's 90th percentile gets
delay cells in front, in up to ``CTS_BALANCE_ROUNDS`` (3) rounds. The spine
buffers are matched to the latest one at the global routing stage, on the
routes' parasitics, with the routes drawn again after each round, because the
routed trunk branches differ from the placement's estimate by up to 100 ps
(run r45). A delay cell at the end of a long trunk branch adds 25 to 35 ps
whatever its size, since the branch's slew sets its delay, so no finer step
was found (run r49).

Each SRAM's clock comes from its own clock gate in ``dms_sram``, enabled by
the registered chip enable (specification, Line buffers). The gates' clock
inputs are taken off ``clk`` before the structure is built. Each gate is then
moved into the band above its macro's clock pin, sized up to ICGx5 for the
25 fF pin, and fed through one BUFx2 from the trunk net of its channel, above
the spine buffers, or from the root net where hold into the macro at FF would
keep less than ``MACRO_HOLD_MARGIN`` (15 ps in the flow). The feed buffer keeps
the trunk and root nets free of clock gate pins. The global router takes a net
that reaches a clock gate's pin as a leaf net and routes it on the signal
layers, and in a first layout without the buffer the root net ran on M2 to M4
and the far trunks came 40 to 50 ps late. The source is chosen at the tree
stage and judged again at the global routing stage, once the spine match has
set the registers' arrivals.

The lead of an SRAM clock over the earliest register that launches into the
macro has a floor and no ceiling. The floor is hold into every macro input at
FF of at least 10 ps, which the project's macro hold check applies. A longer
lead costs only setup into the macro, which keeps over 500 ps, so no delay
cell is added to shorten it, since such a cell would cost hold, area and power
in idle ahead of the gate. In runs r68 and r69 the leads at SS are 57.5 to
96.7 ps (``dms``) and 69.5 to 98.8 ps (``dms_1200``), and hold into the
macros at FF is 27.3 and 30.2 ps at the least. The lead counts from the earliest register, because
the hold at the SRAM inputs is set by the register with the least lead. It
meets the SRAM's hold on its 520 inputs without hold cells. Every stage after
the tree fails if a launch register is SLVT. The gate's enable leaves the chip
enable register and is timed to the gate's clock pin, which leads the
registers by the same lead. In run r68 the ten enables keep 420 to 583 ps of
setup at SS and 103 to 181 ps of hold at FF in the flow's timing.

The project's clock report (``make check-clocks``) gives these figures of the
routed layouts at SS, as late arrivals with the 5% derate. The skew between
units is taken on the worst setup path of each pair of units, less the
pessimism removal. The plan's aims are 250 ps, 25 ps and 25 ps, and none is
met (``signoff/pending``):

=============================================  ===========  ============  ===============
clock report at SS (ps)                        ``dms``      ``dms_1200``  release 2.0
                                               (r68)        (r69)         (r52 / r53)
=============================================  ===========  ============  ===============
``clk`` mean insertion (aim 250)               253.4        268.8         264.9 / 263.7
``clk`` spread over all registers              61.7         48.6          56.5 / 46.5
largest ``clk`` spread within a region (25)    49.5 band    40.0 band     35.3 / 36.1
largest skew between units (aim 25)            60.3         44.6          54.2 / 41.2
``ring_clk`` mean insertion                    209.3        254.8         194.8 / 239.6
``ring_clk`` spread                            7.6          17.7          23.0 / 13.4
=============================================  ===========  ============  ===============

The worst pair of units is ``u_fused_lines`` to ``u_window`` in ``dms`` and
``u_raw_lines`` to ``u_vresample`` in ``dms_1200`` (release 2.0: ``u_motion``
to ``u_blend`` and ``u_in`` to ``u_fused_lines``). Revision C's gate masters,
the SRAM gates' feed buffers and the recovery stage's reroute all moved the
tree against release 2.0, and their shares in the larger spread of ``dms``
were not traced apart.

``ring_clk`` has its own small structure. Its eight ungated registers hang on
one BUFx4 at their centroid (``CTS_MATCH_BUFFER``), and the tree builder grows
a tree below the root, below that cell and below each of the ring's three
clock gates, with the buffers of ``CTS_BUFFERS``, leaf clusters of
``CTS_CLUSTER_SIZE`` (20) within ``CTS_CLUSTER_DIAMETER`` (30 um) and a skew
bound of ``CTS_MAX_SKEW`` (30 ps). The same matched delay as the core's then
brings the four gate-level cells of the ring toward the latest one. The
ring's port registers must lie within 200 ps of each other in shift mode.

Power recovery
--------------

Revision C spends part of the setup slack that routing leaves on power. The recovery stage runs
between routing and fill (``flow/recover.tcl``, flow notes, Power recovery). It times the routed
layout at SS and FF on the open extractor's parasitics, as the routed repair does, and changes a
cell only where every path through it keeps the guard band and 20 ps besides. The guard band is 5%
of the period (44.4 ps in ``dms``, 41.7 ps in ``dms_1200``). It is the budget of a later metal-only
change: release 1.3's change used 21 ps of the ``dms`` base's slack and 39 ps of ``dms_1200``'s,
and a spare x1 gate with 40 um of wire costs 60 to 90 ps, so paths below the band stay as routed.
The 20 ps cover the nets that are routed again and the routed repair after the stage, which moved
the worst setup by 10 to 15 ps in the first layouts of revision C.

The stage first offers every SLVT cell its LVT twin and then every cell the next lower drive of its
function, never a larger outline. Clock cells, macros, spares, ties, ``dont_touch`` cells, cells
with no timed path (the scan enable's tree) and every cell in the fanin of an end whose hold at FF
lies under 20 ps stay as they are. The last rule keeps setup for the hold pads of the routed
repair, each of which costs 25 to 30 ps at SS. A change that takes a hold at FF under 10 ps is taken
back, and the holds that the rerouted nets move are padded by the routed repair.

The Vt swaps lower the leakage at SS, where SLVT leaks most, and change little at the typical
corner, so the gain on the workload comes from the lower drives. The gate-level clock gates of
revision C are ICGx3 in the pair channels and the west strip and ICGx4 elsewhere, where revision B
used ICGx5, which takes 0.18 mW less of the clock cells on the workload with the same matched
delays.

Spare cells
-----------

The base layers of both grades hold groups of spare cells, so that a change
after release can be made by rewiring them in the metal and via masks alone.
Each group holds 22 LVT cells in a few neighbouring rows:

=======================  =========  ===============================================
cells                    per group  use
=======================  =========  ===============================================
INVx2                    2          polarity of a changed signal
BUFx2, BUFx4, BUFx8      1 each     drive and split loads
NAND2x1, NOR2x1          2 each     plain logic
AOI22x1, OAI22x1         2 each     two-way selects, and-or terms and compares
XNOR2x1                  1          equality compares
FAx1                     1          one bit of an adder in the arithmetic ranks
HB2xp67, HB4xp67         1 each     hold delay
SDFHx1                   2          added register bits, the base's scan flop, so
                                    they can join a chain
ICGx1                    1          copy of a clock gate that drives the group's
                                    flops
TIEHIx1, TIELOx1         1 each     the group's own tie nets
=======================  =========  ===============================================

Every spare is LVT, the base Vt of the netlist, because a metal-only change
cannot swap a Vt and an unused spare leaks for the life of the part. The gate
mix follows what release 1.3's change of compares and selects drew: up to 35
of 88 OAI22x1 and 22 AOI22x1 in a grade, and never an XNOR2x1, XOR2x1 or
FAx1. Revision B doubles the AOI22x1 and OAI22x1, keeps one XNOR2x1, drops the
XOR2x1 and keeps the full adder for an arithmetic change. The delay cells and
buffers serve a timing fix.

Every input of a spare is held on one of its group's tie nets, and every
output is open. The flops and the clock gate have all their inputs low (clock,
data, scan input, scan enable and gate enable), so they never toggle and no
clock net reaches them. The other cells have every input high. Each group
has its own ties, so a change frees an input by moving it off a short net
inside the group, and no tie net leaves its group. The spares are fixed, the
combinational ones, the ties and the tie nets are ``dont_touch``, and each
stands at least 3 sites (``SPARE_CLEARANCE_SITES``) from the ends of its row
and from taps and end caps, which leaves room for the pin vias of a later
change.

The spares stage (``flow/spares.tcl``) runs after cloning, on the legalized
global placement, because global placement leaves some registers in the gaps
between the macros, which hold no rows. It finds its regions from the placed
macros and rows (each strip and channel between macro columns, and the band
above them), and the registers from their masters, leaving out the spares. It
places groups in three steps:

#. Base cover: groups evenly down the centre line of every strip and channel
   and along the band, at least 4 to a strip or channel and 6 to the band, and
   as many as keep every point of the region within 22 um
   (``SPARE_COVER``). This gives 39 groups.
#. Top-up: a register still further than 22 um from a group gets one on its
   region's centre line beside it.
#. Reserve: every register of the ranks that the next functional change is
   expected to touch (``u_vresample`` s10 and s11, ``u_motion`` s15 to s17)
   must have 8 groups within 36 um. Spots every 2 um along the regions' centre
   lines are tried, and the one that serves the most registers still short
   takes the next group, until none is short.

The groups take room that global placement had given to logic, most of it in
the narrow channels beside the reserved ranks, and legalization alone pushed
cells there up to 50 um away. With the groups fixed, timing-driven global
placement therefore goes on incrementally from the present places, followed by
detailed placement, and the registers that it moves out of reach get further
groups, in up to 4 rounds (``SPARE_ROUNDS``). The stage aims at 22 and 36 um
where the spare report holds 25 and 40 um, since repair and legalization
still move the registers after it.

===============================  =============  ==============
figure                           ``dms`` (r29)  ``dms_1200``
                                                (r30)
===============================  =============  ==============
groups after the base cover      39             39
groups after the reserve         68             76
groups after the rounds          88             87
spare cells                      1,936          1,914
farthest register from a group   21.3 um        21.1 um
fewest groups within 40 um of a  8              8
reserved register
placed cells                     34,534         37,128
placed cells without the spares  32,598         35,214
utilization                      69.53%         71.61%
utilization without the spares   65.96%         68.09%
SLVT share                       8.70%          10.61%
SLVT share without the spares    9.22%          11.19%
===============================  =============  ==============

The utilization here is the spare report's, the routed cells (tree, repair and
hold buffers included) over the placeable area of the plan's regions,
7,636.5 um2. It is not the 53% of the outline, which counts the netlist before
placement.

The plan estimated about 55 groups, and the reserve rule is what sets the
count. The registers of the reserved ranks lie down the channel of raw 1, down
the motion channel and along the band above them. Between the halos the rows
of a pair channel are 2.35 um wide and those of the motion channel 7.1 um, so
a channel is nearly a line. The groups within 36 um of a register there lie on
about 72 um of it, and 8 of them need a group about every 9 um along the
stretch that holds the ranks. The rounds of placement then move registers away
from their groups, which adds 20 groups in r29 and 11 in r30.

Each later step leaves the spares alone:

* Cloning runs before the spares exist, so it never copies one.
* Scan stitching skips every instance named ``spare_`` (``SPARE_PREFIX``), and
  the scan check balances the chains on the base's flops only.
* The clock tree finds its registers by tracing the clock nets, and no clock
  net reaches a spare flop.
* Repair and Vt swaps leave the combinational spares, which are
  ``dont_touch``, and find no timed path through a spare flop, whose clock is
  tied low.
* Fill only fills the gaps between cells.

``make check-spares`` checks the groups' content, ties and placement, the
cover (every register within 25 um of a group) and the reserve (8 groups
within 40 um of every register of the five ranks) on any placed or routed
stage, and must fail on a copy with an open spare input and on one with a
spare on the clock net. CI runs it on the detailed placement of both grades
and the sign-off's own checks on the routed layout. ``make spare-map`` draws
the groups over the placement.

Metal-only changes
------------------

``make eco ECO=NAME`` applies a change list (``eco/NAME/``) to a copy of a
grade's routed base. The stage starts only from the base whose final DEF has
the SHA-256 recorded for the grade in ``runs/base_checksums.tsv``
(``ECO_BASE_CHECK=no`` lets a trial start from another, marked as not proven).
It lifts ``dont_touch`` only from the spares that the list names, rewires them
and routes only the nets whose pins changed, and it mends a router marker by
routing its nets again, never by moving a cell. A used spare flop is clocked
from the output net of its rank's gate-level cell nearest to it (a gate copy,
or a ``clock_free_*`` cell for an ungated rank), so that it sees the clock with
its neighbours, or, where no such cell lies within 25 um, through the group's
``ICGx1``, which copies the nearest cell of the family (its clock input behind
any delay cells, its enable and test enable) and drives the group's flops
directly. A flop that launches into an SRAM takes the clock net of that SRAM's
earliest launch register. Each flop is stitched into the link of a ``clk``
chain where it adds the least wire. The stage compares every cell's
master, place, orientation and status with the start and stops if one differs.
The list's format and the outputs are in ``eco/README.rst``.

The stage times the base and the change on the same extraction, and make
extracts the result again with sign-off's extractor for the own checks
(``make eco-checks``). Sign-off of a change uses ``signoff/dms_eco.toml`` or
``signoff/dms_1200_eco.toml``, which freeze the base layers, pins, pin order
and outline against the start and allow no cell added, removed, resized or
moved.

Four scratch changes prove the stage on revision B's ``dms`` base (run r52),
none of them released: a spare buffer and a delay cell (``eco/scratch/``), a
spare flop clocked from a gate-level net within reach (``scratch_flop``), two
spare flops through the group's spare clock gate (``scratch_gate``), and a
spare flop that launches into an SRAM (``scratch_sram``). Each list is made by
a query on the base (``make eco-select``), so that it follows a rebuilt base.
The runs and their figures are in runs/r54_r57_eco_revision_b.rst.

Functional change of release 1.3
--------------------------------

Release 1.3's change of function, now the base rule of revision B, was made
this way on release 1.2's base layers (``eco/saturation_rows/`` at commit
4f50b95). A change of function holds a patch of the RTL,
the model and the tests instead of a change list. ``make eco`` applies it to
a copy, synthesizes the copy with the project's script at the grade's period
and maps it onto the grade's spares with ``scripts/eco_map.py``, which writes
the change list and name map that the stage then takes (the steps are in
``eco/README.rst``). The mapping compares every register's next state in the
copy's netlist with the base's on random draws, cuts the changed logic at the
routed nets that already carry its inputs (the s9 long rows, both settings
banks' ``saturation_level`` and ``s9_tag``), and maps only the OR onto
``u_motion.s16_saturated``, whose other input is the base's own net on that
register's D pin. The rest goes through a synthesis restricted to the spare
logic masters and is placed on free spares near its pins.

The change spreads over about 40 groups of the raw 1 and raw 2 channels and
the band, up to 179 um from the resampler's s10 registers, because the 33 long
row registers lie along the whole raw 1 channel, the levels in the band and
the tag at its west end. Three rules keep the base's timing and the limits:
a routed net that would gain more than 4 fF takes its new loads behind a spare
buffer, so that the base's paths through it keep their timing; a new net whose
estimated load would take its spare driver past 240 ps of slew at SS takes a
spare buffer toward its loads, because x1 spares on 100 to 190 um wires gave
up to 412 ps against the 320 ps limit; and the worst path gets spare buffers
on its most loaded nets. At 833.3 ps the bank select, three compares and
their OR in one cycle missed setup by 2.2 ps on spares, so the three compares
are registered apart at s10 and ORed at s11, within the flag's six stages.
The runs are in runs/r36_r41_saturation_rows.rst.

Each new flop took its clock from the leaf of a register of its own rank on
the same gate (``u_vresample``'s for s10 and s11, ``u_motion``'s for s12 to
s15), and the most critical one the latest such leaf within reach, on the leaf
buffers of release 1.2's tree. The eight
flops join a ``clk`` chain as one run, with a spare delay cell where a link
holds less than 13 ps at FF.

Wide-word derivative
--------------------

``dms_w`` keeps the block's ports, pin order, clocks and modes, and holds its
line memories in ten fakeram7_256x256 macros (33.25 x 84.0 um) instead of the
release's 2048x39 ones. Its settings are those of the release but for the
floorplan and clock settings in ``flow/settings_dms_w.mk``.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The macros stand in two rows of five columns, raw R0 to R5 in the three
western columns and fused F0 to F3 in the two eastern ones, each column
holding its even macro in the south row and its odd one in the north row. The
raw columns face their pins west (R0), the first fused column east (MY) and
the second west, so the two fused columns face each other across ch4. The
south row stands 24 nm above the core's edge so that the macro pins lie on M4
tracks, and the north row 96 nm above the south one (``FP_ROW_GAP``), because
the kit keeps wide metal 72 nm from any metal and the macros' M4 obstructions
cover their whole outline. The rows take 168.12 um of the core's 623 rows
(168.21 um).

The netlist is too small for 53% in any outline that holds the rows, so the
die is the least 3:2 rectangle that does, 255.528 x 170.370 um (43,534 um2),
with the core 1.08 um inside it. The outline was frozen at the derivative's
RTL freeze (commit 05a9347, ``FP_DIE_HEIGHT`` 170.37), 10.5% less than the
release's 48,643.7 um2. At the freeze, by the plan's measure, the netlist
holds 5,498.7 um2 (4,529.3 um2 of cells, 751.4 um2 that the scan swap adds and
218.0 um2 of taps) over 11,289.9 um2 of placeable core, 48.70% against the
53% of the requirements, which no added cell may reach. The macros take
27,930 um2, 64% of the die.

The width between the columns is shared by the weights of
``FP_REGION_WEIGHTS``, which follow the placed logic of each region (the
widths include the halos):

=======  ==========  ===========================================================
region   width (um)  logic
=======  ==========  ===========================================================
west     9.45        binning, part of the input unit, the first raw column's registers
ch1      11.46       the second raw column's registers
ch2      11.46       the third raw column's registers
ch3      18.91       motion, blend, ring, settings, the rest of the input unit
ch4      17.02       the fused lines' registers
east     18.81       window, demosaic and output registers
=======  ==========  ===========================================================

Power grid
~~~~~~~~~~

Each region has its own pair of M9 straps, the 16.8 um east strip and the
14.9 um ch3 two (``PDN_STRAP_PITCH`` of 7 um), and each macro column two
pairs, with via stacks down to the rails as in the release. No band joins the
channels, and an M8 strap over a channel would stop the stacks of the other
net's rails, so a ring of M8 and M9 in the die's margin joins every strap
(``PDN_RING_WIDTH`` 0.36 um, ``PDN_RING_SPACING`` 0.12 um, 0.2 um outside the
core, its outer edge 40 nm inside the die). The straps run out to the ring.

A large buffer far from its rail's strap sets the static drop, because the
macros cut every rail and each rail of a channel is fed from its straps'
stacks alone. With one pair in the east strip, run r81 read 3.35% on VSS at
the strip's east edge, and with two there, run r82 read 3.34% in ch3, where
the trunk buffer of ch3 and a BUFx10 of the repair shared one VSS rail 4 um
east of the channel's VSS strap. With two pairs in both, run r83 read 1.38%
on VDD and 1.71% on VSS against the limit of 3% (runs/r80_first_full_pass.rst).

Clock structure
~~~~~~~~~~~~~~~

The derivative builds the release's structure without the band. The root
BUFx24 stands 1 um below the core's top in ch3, the channel nearest the
``clk`` pin, and a second root BUFx24 (``clock_root_middle``) stands at
mid-height below it. The middle root drives one trunk BUFx24 for each
channel, at the centroid of its spine buffers, over the macros on M6 and M7.
Each channel is cut into three lengths of the full core height, and its spine
buffers stand between the channel's own VDD and VSS straps. The gate level
takes ICGx3 with runs of 10 in the west strip, ch1 and ch2, and ICGx4 with
runs of 16 in ch3, ch4 and the east strip, whose rows are 13 um wide or more.

=============  ===================  =========================================================
stage          cell                 placed
=============  ===================  =========================================================
root           BUFx24               1 um below the core's top in ch3, below the ``clk`` pin
middle root    BUFx24               at mid-height in ch3, below the root
trunk          BUFx24               one for each channel, at the centroid of its spine buffers
spine          BUFx16f              one for every 20 gate-level cells of a length
gate level     ICGx3 or ICGx4       at the centroid of its run
SRAM clock     ICGx5 behind one     beside the macro's clock pin in the channel that the pins
gate           BUFx2                face, fed from the root buffer at its own height
=============  ===================  =========================================================

Every channel has a trunk of its own. With the west strip and ch1 on one
trunk and ch2 with ch3 on another, as the release groups its trunks by data
flow, a BUFx24 drove 15 to 18 spine buffers across a macro column and their
means spread over 31 and 46 ps at global route (run w5 in
runs/r80_first_full_pass.rst). Each channel holds one step of the data flow
anyway.

Each macro's clock pin lies at the top of its pin edge, so the north row's
pins stand at the core's top and the south row's at mid-height. The north
gates take the root's net and the south gates the middle root's, each through
its BUFx2. With all the loads on one root net in run r80, its far branches
reached 368 ps of slew against the limit of 320 ps. The south macros' lead
over their launch registers is short, because their gates and the trunk
buffers hang at the same height on one net, so the timing stage pads some of
their inputs to keep hold at FF above 10 ps.

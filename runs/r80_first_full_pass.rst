Runs r80 to r85: first full pass of the wide-word derivative
============================================================

Run r80 took the placement of run w3 on the RTL of 5343ca4 (placed setup +41.0 ps) through the
clock tree, timing repair, global and detailed routing, the recovery stage, fill, the routed
repair, the final stage and the GDS, with ``make flow-gds GRADE=dms_w`` at 8 threads, and then
through one whole sign-off, ``signoff run signoff/dms_w.toml --out build/dms_w/signoff/first``
(2,087 s). The layout is that of commit a2c88da. Runs r81 to r83 carry the fixes of the classes
that failed and of the drop that r81 and r82 then missed. Slack is the flow's own at SS and FF
unless the sign-off is named.

Clock structure
---------------

The release's structure needs the band along the north edge for its root, trunk buffers and SRAM
gates, and dms_w has none: its macro columns fill the core's height. ``flow/cts.tcl`` therefore
takes the plan's kind, and for the two-row plan it stands the root 1 um below the core's top in
ch3, the channel nearest the ``clk`` pin (x 127.26 um, over the third raw column), cuts each
channel into three lengths of the full height, places every clock buffer between its own
channel's VDD and VSS straps and each SRAM's gate beside its clock pin in the channel that the
pins face. The spine names must equal the plan's channels. The release's grades take the same
steps as before.

Run w5 (not routed) first grouped the trunks by data flow as in ``dms``: the west strip with ch1,
ch2 with ch3, and ch4 and the east strip alone. At global route the two shared trunks drove 18 and
15 spine buffers across a macro column, and their branches spread over 46 and 31 ps against 8 ps
on the single-channel trunks. r80 gives every channel its own trunk:

======================================  ==============  ==============
figure at the groute stage              w5, 4 trunks    r80, 6 trunks
======================================  ==============  ==============
spine means before the match (ps)       282.4 to 365.7  292.7 to 336.9
spine match delay cells                 87              28
mean of the spine means after (ps)      352.5           326.9
hold cells inserted at the stage        3,379           3,475
setup at the end of the stage (ps)      +57.6           +36.5
======================================  ==============  ==============

Timing through r80
------------------

==================================  =======  ======  =======  =======
stage                               WNS      TNS     hold     cells
==================================  =======  ======  =======  =======
detailed placement (w3)             +41.0    0       +4.1     28,686
tree                                -187.1   -5,243  -39.5    29,494
timing repair                       +49.6    0       +14.0    34,142
global route, before its repair     +44.7    0       -15.1    34,170
global route, repaired              +36.5    0       +7.4     37,645
routed, extracted                   +37.8    0       +6.2     37,645
after recovery                      +50.7    0       +2.8     37,645
after the routed repair             +37.7    0       +13.6    41,505
sign-off, SS and FF                 +50.9            +13.4
==================================  =======  ======  =======  =======

At the tree stage of w5 the worst path was ``in_valid`` reaching 30 copies of the input unit's
clock gate through one INVx1 (727 ps of slew), which the timing stage buffers. Global routing left
no edge short of tracks; 30 gcell edges were over the adjusted capacity with free tracks left. The
worst setup path at sign-off is ``u_window.s24_sites[8][2]`` to ``u_direction.s25_gradient_v[15]``
(+50.9 ps), the slowest stage of the stage report (s25, 793.4 ps), and the worst hold at FF a scan
path, ``u_motion.s13_short_scaled_west2[3]`` to the SI pin of
``u_raw_lines.macro[4].slice[7].sample[14]`` (+13.4 ps).

The recovery stage changed 1,281 cells (603 Vt swaps, 624 lower drives, 54 both) and kept 1,169
ends under 20 ps of hold at FF with their 5,175 fanin cells. Hold cells came in three rounds,
4,428 at the timing stage, 3,475 at the groute stage for 74 ends that missed, and 3,860 in the
routed repair, which pads every end under 13 ps. Of the first round, 1,085 sit on the inputs of
the five south macros.

Sign-off of r80
---------------

``SIGNOFF FAIL``, 26 checks passed (runs/r80_signoff_excerpt.txt). By class:

=============================  ======  ==================================================================
class                          result  figures
=============================  ======  ==================================================================
setup and hold, func           pass    setup +50.9 / +215.0 / +285.2 ps at SS / TT / FF, hold +20.9 /
                                       +22.9 / +13.4 ps
setup and hold, shift          pass    setup +704.5 ps at SS, hold +13.4 ps and removal +20.4 ps at FF
slew                           fail    6 pins over 320 ps in every mode and corner, worst
                                       ``clock_trunk_0/A`` 368 ps at SS and 378 ps at FF and the feed of
                                       raw macro 0, all on the root net
capacitance, fanout            pass    worst 8.3 fF against 23.0 fF; neither Liberty nor the SDC limits
                                       fanout
ports                          pass    port skew 18.1 ps against 44.4 ps, every port buffered
placement, size                pass    25,997 of 72,000 planned cells
routing                        fail    5 M4 spacing markers, one at every column where the north macro's
                                       ``rd_out[0]`` meets the south macro's obstruction (y 85.128 um)
antennas                       n/a     the kit has no antenna rules
DRC                            pass    258 rules on 94 of 468 windows, the SRAM a black box
LVS                            pass    metal and vias traced to the cells' pins, no device extraction
power grid, IR drop            pass    grid 7 of 7, static drop VDD 2.89%, VSS 2.73% against 3%
equivalence (equiv, rtl)       pass    scan_en held at 0; 143 of 33,929 points rest on random cycles
crossings                      pass    6 of 6
bench, gatesim, mutants        pass    bench 16 of 16, gatesim 24 of 24
clocks, constrained, sdc       pass    clock-pin slew 37.3 ps at TT against 60 ps
record                         error   no row for dms_w in runs/signoff.csv, since the run was not
                                       recorded
=============================  ======  ==================================================================

Own checks of r80
-----------------

``make final-checks GRADE=dms_w`` and ``make check-scan GRADE=dms_w`` passed on the routed layout
once their scripts read the derivative: the clock and spare reports took the release's region
names (1de8fbc), the Vt count stopped on the 256x256 master (1de8fbc), and the hand-off checks
looked for ``rtl/dms.sv`` and read each M9 strap end of the margin ring 0.8 um past the die
(8d36a38). Every fault case failed as it must: the three bad abstracts, the turned netlist port,
the FF model read at SS, the three bad constraint files, the open spare input and the spare on
``clk``, and the cut scan chain.

==========================  ======  ==================================================================
check                       result  figures
==========================  ======  ==================================================================
handoff (final-checks)      pass    abstract, netlist, models within 0.88 ps, 548 and 552 constraint
                                    slacks within 0.00 ps
check-stages                pass    spread 105.1 ps against 222.2 ps, slowest direction s25
check-vt                    pass    SLVT 2.22% of 41,795 cells
check-clocks                pass    figures below
check-macro-hold            pass    smallest hold 14.9 ps (raw macro 4), every launch register LVT
check-regions               pass    60.8% over the plan's regions with the routed cells
check-spares                pass    56 groups, farthest register 21.3 um, the reserve met
check-scan                  pass    16 chains, 782 shifts, longest chain 654
==========================  ======  ==================================================================

The clock report on the hand-off SPEF at SS, with r82's from the same checks (below):

==========================================  =======================  =======================
figure (ps)                                 r80                      r82
==========================================  =======================  =======================
``clk`` mean insertion                      330.6                    260.9
``clk`` spread over all registers           42.6                     40.0
largest spread within a region              29.9 (ch4)               28.1 (ch2)
largest skew between units                  61.1 (``u_raw_lines``    44.2 (the same pair)
                                            to ``u_vresample``)
``ring_clk`` mean insertion, spread         196.3, 18.0              210.5, 9.6
==========================================  =======================  =======================

Each SRAM's lead over its earliest launch register and its hold at FF, in ps:

=======================  =======  =======  =======  =======  =======  =======
macro                    r80 SS   r80 FF   r80      r82 SS   r82 FF   r82
                         lead     lead     hold     lead     lead     hold
=======================  =======  =======  =======  =======  =======  =======
raw 0 (south)            43.1     31.8     17.7     38.4     26.8     20.7
raw 1 (north)            179.2    158.1    109.5    107.0    79.6     48.2
raw 2 (south)            48.8     36.2     19.0     40.5     30.2     19.8
raw 3 (north)            179.4    157.8    109.5    107.7    81.2     45.2
raw 4 (south)            41.3     33.3     14.9     39.7     30.3     20.3
raw 5 (north)            174.5    151.1    107.8    95.9     72.0     43.1
fused 0 (south)          67.7     47.8     22.0     41.1     28.9     20.5
fused 1 (north)          132.5    103.6    71.4     108.8    73.6     48.8
fused 2 (south)          74.1     49.2     23.5     41.3     31.0     21.4
fused 3 (north)          127.8    99.0     62.9     109.0    79.3     54.9
=======================  =======  =======  =======  =======  =======  =======

Every gate of r80 took the root net, and in r82 each takes the root buffer at its height. The south
macros' clock pins lie at mid-height, as the trunk buffers do, so their lead over registers fed
through the trunks is short, and at the tree stage their hold at FF was -6.1 to +7.1 ps before the
timing stage padded their inputs.

Causes and fixes
----------------

* Slew: the root net reached six trunk buffers at mid-height, five gates at the top and five at
  mid-height over the whole die. Its far branches read 103 to 125 ps of wire delay at FF, and the
  router kept the wide rule's wires at the least width. In r81 a second root buffer,
  ``clock_root_middle``, stands at mid-height in ch3 below the first and drives the trunks and the
  south macros' gates along the middle of the die, while the top one drives the north gates along
  the top.
* Routing: the kit keeps metal 72 nm from wide metal, and with the rows abutting, the north
  macro's lowest pin lay 48 nm from the south macro's M4 obstruction. Run r81a raised the north row
  by one M4 pitch, and the router then marked the two obstructions, 48 nm apart. r81 raises it by
  two pitches (``FP_ROW_GAP``, 96 nm), which the core's 623 rows still hold, so the die stays
  255.528 x 170.370 um and the plan's utilization 48.59%.

r81a stopped after routing with the five markers between the obstructions. Its clock already
showed the split root: the spine match took 8 delay cells to a mean of 276.4 ps, and the groute
stage added 67 hold cells instead of 3,475.

Run r81
-------

r81 ran the flow again from the floorplan at commit 3e36b99, since the row gap moves the north
macros and so every stage after it (placed setup +23.6 ps against w3's +41.0 ps). Detailed
routing ended with no marker. A partial sign-off (``--only
electrical,routing,slack,clocks,placement,grid,ir,drc``) passed every check but the drop:

::

    PASS  electrical   13 of 13 items passed, 279 s
    PASS  slack        45 of 45 items passed, 284 s
    PASS  routing      6 of 6 items passed, 484 s
    PASS  drc          3 of 3 items passed, 948 s
    FAIL  ir           1 of 2 items passed, 981 s
            fail drop/VSS: 3.3531 % (at most 3), 23.5 mV at u_green.u_clock_gate.u_icg_tap5_2_16 (253.773, 150.66)
    PASS  clocks       16 of 16 items passed, 986 s

==========================================  ==================  ==================
figure                                      r80                 r81
==========================================  ==================  ==================
setup, func, SS (sign-off)                  +50.9 ps            +63.4 ps
hold, func, FF (sign-off)                   +13.4 ps            +14.6 ps
worst slew (sign-off)                       378 ps at FF        306.9 ps at SS
router markers                              5                   0
static drop VDD / VSS (sign-off)            2.89 / 2.73%        2.93 / 3.35%
spine match delay cells                     28                  8
hold cells (timing, groute, routed repair)  4,428, 3,475,       3,896, 79, 3,968
                                            3,860
cells of the final stage                    41,505              37,649
``clk`` mean insertion at SS                330.6 ps            267.4 ps
``clk`` spread, largest in a region         42.6, 29.9 ps       38.3, 27.5 ps
largest skew between units                  61.1 ps             45.5 ps
smallest lead at FF, smallest macro hold    31.8, 14.9 ps       26.5, 18.8 ps
==========================================  ==================  ==================

r81's clock figures come from ``make check-macro-hold`` on the partial sign-off's SS extraction,
since its own checks were not run. Its worst setup path at sign-off runs inside the raw lines,
``u_raw_lines.s8_site[1]`` to ``u_raw_lines.s9_rows[8]`` (+63.4 ps), and its smallest hold at FF
is a scan path between two fused read registers (+14.6 ps). The south macros' inputs still take
hold cells, 777 at the timing stage and 956 in the final layout, since their gates and the trunk
buffers hang on the same middle root net. The drop exceeds the limit at the east strip's east
edge, where r80 also read its largest drop on VSS (2.73% at 253.665, 151.74 um).

Runs r82a and r82
-----------------

r82a ran from the floorplan with two strap pairs in the east strip (``PDN_STRAP_PITCH`` 8 um in
place of 20, which gives the 16.8 um strip two pairs and every narrower region its one). Its
placement came out as r81's (placed setup +23.6 ps, 28,576 cells), routing ended with no marker,
and it stopped at the recovery stage's own check: 40 pins above the band fell under it, worst 40.7
ps. The stage had judged its worst setup at 64.5 ps, and once the 2,401 nets that it routed again
were extracted, a path of eleven changed cells in the raw lines (``u_raw_lines.s8_site[3]`` to
``u_raw_lines.s9_rows[45]``, 178.3 ps before the stage) read 40.7 ps, 23.8 ps under the stage's
worst and more than the 20 ps that ``RECOVER_ROUTE_MARGIN`` keeps. r82 keeps 30 ps for dms_w and ran from the recovery stage on
(3e36b99 with the settings of 5ff0445, on the RTL before the derivative's freeze): the stage
changed 2,676 cells and its check passed, with setup +69.9 ps after it and +54.5 ps after the
routed repair in the flow's timing. The same partial sign-off as r81's:

::

    PASS  electrical   13 of 13 items passed, 247 s
    PASS  slack        45 of 45 items passed, 248 s
    PASS  routing      6 of 6 items passed, 363 s
    FAIL  ir           1 of 2 items passed, 679 s
            fail drop/VSS: 3.344 % (at most 3), 23.4 mV at rebuffer2867 (149.58, 84.24)

Setup at SS is +73.4 ps (``u_direction.s26_sites[1][0]`` to ``u_green.s27_sum_diagonal[15]``) and
hold at FF +14.6 ps, the worst slew 317.8 ps at a logic input against 320 ps. VDD's drop fell from
2.93% to 2.02% and the east strip no longer holds the worst VSS node, which now lies in ch3 at
mid-height. There ``clock_trunk_3`` (BUFx24, at 143.262, 84.240 um) and the repair's BUFx10
``rebuffer2867`` (149.202, 83.970 um) share the VSS rail at y = 84.24 um east of ch3's VSS strap,
the case of two large buffers on one rail that the record of finding Y2 (Static VSS drop of
dms_1200 in release 3.0) describes. Its fix, no two root, trunk or spine buffers on one rail
within a strap span, would not part a trunk buffer from a repair buffer, so r83 gives ch3 a second
strap pair as the east strip has.

``make final-checks GRADE=dms_w`` and ``make check-scan GRADE=dms_w`` passed on r82 as on r80,
each fault case failing as it must: stage spread 80.7 ps (slowest ``u_motion`` s15, 770.9 ps),
SLVT 2.74% of 37,918 placed cells, every register within 21.2 um of a spare group, the smallest
hold into a macro 19.8 ps (raw macro 2), 16 chains and 782 shifts.

Run r83
-------

r83 ran the whole flow at commit 9bf0803, on the frozen RTL of 05a9347 (48.70% by the plan's
measure in the frozen outline) with ``PDN_STRAP_PITCH`` of 7 um, which gives ch3 (14.9 um) a second
pair as well. Placement ended at -5.8 ps of setup (TNS -10.6 ps) on the new netlist, the timing
stage took it to +37.2 ps and the groute stage to +64.5 ps, routing ended with no marker, and the
recovery stage changed 2,940 cells and passed its check. The groute stage padded 66 cells for 70
ends that missed and then 1,000 for one, since the repair pads the ends that meet narrowly too.
The partial sign-off (``--only electrical,routing,slack,grid,ir``) passed every check:

::

    PASS  grid         7 of 7 items passed, 76 s
    PASS  electrical   13 of 13 items passed, 329 s
    PASS  slack        45 of 45 items passed, 331 s
    PASS  routing      6 of 6 items passed, 409 s
    PASS  ir           2 of 2 items passed, 616 s
    SIGNOFF PARTIAL dms_w (not signed off): 5 passed; not run: lock, design, bench, ...

Setup at SS is +67.4 ps (``u_window.s24_sites[2][10]`` to ``u_direction.s25_gradient_v[15]``), hold
at FF +14.4 ps (a scan path inside the blend), the worst slew 311.1 ps, and the static drop 1.38% on
VDD and 1.71% on VSS, whose worst node lies in ch4 (200.124, 82.08 um). ``make final-checks`` and
``make check-scan`` passed with every fault case failing as it must: stage spread 91.8 ps (slowest
``u_motion`` s15, 769.7 ps), SLVT 2.66% of 38,514 placed cells, 62 spare groups with every register
within 21.4 um, and 16 chains of 10,308 flops over 781 shifts. Its clock at SS has a mean insertion
of 265.9 ps, a spread of 36.0 ps, 27.9 ps at the most within a region (ch2) and 36.7 ps of skew on
the worst pair of units (``u_core_reset_sync`` to ``u_fused_lines``), and ``ring_clk`` 221.4 ps with
a spread of 26.4 ps.

=======================  =======  =======  =======
macro                    lead SS  lead FF  hold FF
=======================  =======  =======  =======
raw 0 (south)            38.0     26.9     18.3
raw 1 (north)            111.6    85.5     52.5
raw 2 (south)            41.1     32.1     22.8
raw 3 (north)            110.4    83.9     52.0
raw 4 (south)            50.2     36.8     22.6
raw 5 (north)            104.6    75.9     42.7
fused 0 (south)          42.2     25.6     21.4
fused 1 (north)          118.1    87.0     58.3
fused 2 (south)          40.8     32.2     21.3
fused 3 (north)          115.2    83.4     58.0
=======================  =======  =======  =======

Runs r84 and r85: whole sign-offs of the frozen RTL
---------------------------------------------------

Both ran in a clean clone of main beside the project's folder, at 8 threads. r84 built commit
f6cce8a (the frozen RTL and outline, the east strip's second strap pair, a strap pitch of 8 um)
from synthesis, ``make flow-gds GRADE=dms_w`` in 710 s, and ran the whole sign-off
(``signoff run signoff/dms_w.toml``, 995 s). The same clone was then pulled to 05196f1, which adds
ch3's second pair (pitch 7 um), and ``make flow-gds`` reran the stages whose inputs had changed
(751 s). Its final DEF is byte for byte r83's (SHA-256 dfa3c532...). r85 is the whole sign-off of
that layout with ``--record``, which wrote the derivative's rows of runs/signoff.csv:

::

    SIGNOFF FAIL dms_w (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults   (r84)
    SIGNOFF PASS dms_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record                           (r85)

r84 failed on the record alone, since runs/signoff.csv held no row for dms_w. Its excerpt is
runs/r84_signoff_excerpt.txt and r85's runs/r85_signoff_excerpt.txt.

==========================================  ==================  ==================
figure (sign-off)                           r84 (f6cce8a)       r85 (05196f1)
==========================================  ==================  ==================
setup, func, SS / TT / FF                   +73.2 / +241.2 /    +67.4 / +218.4 /
                                            +308.1 ps           +286.3 ps
hold, func, FF                              +14.5 ps            +14.4 ps
setup / hold, shift                         +684.7 / +14.5 ps   +690.2 / +14.4 ps
static drop, worst rail                     2.29%               1.71% (VSS), VDD 1.38%
clock-pin slew at TT                        38.0 ps             37.5 ps
router markers, DRC                         0, 0                0, 0
placed cells                                38,423              38,514
power on the workload, with 25 mW of        46.00 mW            45.99 mW
macro power
coverage, mutants                           99.8%, 96.7%        99.8%, 96.7%
==========================================  ==================  ==================

The own checks of r84 (``make final-checks check-scan GRADE=dms_w``) passed with every fault case
failing as it must: the hand-off abstract, netlist, models (within 1.11 ps) and constraints (548 and
552 slacks within 0.00 ps), stage spread 80.2 ps (slowest ``u_motion`` s15, 765.3 ps), SLVT 3.44%,
the clock report, hold into every macro at FF at 20.3 ps or more, the region report, 62 spare
groups with every register within 21.4 um, and 16 chains over 781 shifts. The worst pair of units
at SS, ``u_raw_lines`` to ``u_vresample``, has 41.1 ps of launch-late skew against the plan's
25 ps. r85's layout is r83's, whose own checks are given above.

The release's grades
--------------------

The changes to the clock stage, the groute stage, the floorplan script and the stage hashes leave
the release's grades on their former steps. At commit 3e36b99, ``make flow-gds`` and ``make
flow-gds GRADE=dms_1200`` built both from synthesis in the same build folder, one after the other,
and their final DEFs have the SHA-256 of runs/base_checksums.tsv (a61dad83... for ``dms``,
1298d104... for ``dms_1200``). A clean clone of 5b27412, whose scripts the release's grades read
as they stand at 05196f1 (later commits change only the derivative's settings and records), built
both again with ``make flow-final`` and gave the same two checksums.

What was not run
----------------

Whole sign-offs ran on r80, r84 and r85. r81, r82 and r83 had the partial runs above, so their
function, equivalence, LVS, power and constraint checks were not run, and r81's own checks were
limited to ``check-macro-hold`` with ``check-clocks``. The use case and idle power, the gating check
and its tied-open copy ran on r80 only (runs/r80_power.rst), not on the frozen RTL's layouts. The
floorplan check of ``flow-check`` reads the two-row plan since it was extended for CI.
``--release``, the power split, ``check-hold-margin``, ``check-lef-pins`` (whose pin list holds
release 1.3's outline) and the metal-only ECO stage were not run on dms_w.

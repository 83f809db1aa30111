First placements and the choice of N_GREEN
==========================================

Runs p1 and p2 took the full RTL through synthesis, the floorplan, macro
and pin placement, taps, the power grid, the scan swap, global placement,
repair and detailed placement. Clocks are ideal, since no tree is built yet.

Size
----

Synthesis gave 18,091 cells at N_GREEN = 5 and 20,984 at N_GREEN = 9, far
below the plan's estimate of about 48,000. The count by unit at N_GREEN = 9,
from a synthesis that keeps the hierarchy (cells include the registers):

=====================  ===========  =============
unit                   plan         synthesized
=====================  ===========  =============
ring and settings      3,000        2,506
input and binning      2,000        1,194
raw lines              4,000        3,475
resampler              3,000        336
motion                 5,000        1,721
blend                  4,000        640
fused lines            2,500        3,284
window                 4,000        1,675
direction              5,000        2,412
green                  8,000        3,551
chroma                 6,000        702
output                 1,000        155
=====================  ===========  =============

The arithmetic units came out smaller than planned because the resampler's
weights are shift-and-add, the motion detector's ratio multiplies are 11 by
8 bits, and the chroma sums reuse the green unit's estimates. The line
buffers and the ring are larger, because their registers dominate.

The placed count (the sign-off command's placed_cells, without taps, fill
or decap) was 19,871 at N_GREEN = 5 and 22,978 at N_GREEN = 9, with 10,199
and 10,255 tap cells counted apart (review finding R9). Every value from 3
to 9 lies far below 50,000, and 9 lies nearest, so N_GREEN is 9. No logic
is added to reach the planned size.

Outline and utilization
-----------------------

The outline follows the synthesized area: 3,313 um2 of cells, 482 um2 added
by the scan swap and 299 um2 of taps give 53% of a placeable area of
7,794 um2 in a die of 270.486 x 180.360 um (p2). The macros fill most of the
die, so the pair channels hold only 6.4 um of rows and the north band is
11.6 um high, not the plan's 24 um. Utilization by the plan's measure after
repair (p2, from flow/report_regions.py):

=======  =======  =======  =======  =======  =======  =======  =======  =======
west     raw 0    raw 1    raw 2    motion   fused 0  fused 1  east     band
=======  =======  =======  =======  =======  =======  =======  =======  =======
45.1     58.0     64.7     58.9     45.2     58.7     57.8     56.3     56.4
=======  =======  =======  =======  =======  =======  =======  =======  =======

Every region stays under the plan's 65%.

Timing
------

p1 missed by 36.8 ps and p2 by 97.9 ps, both in the motion detector::

    Startpoint: u_motion.s16_motion[6]
    Endpoint:   u_motion.s17_weight[2]
     21.1   92.7   30.6   89.1 v rebuffer1241/Y (INVx2_ASAP7_75t_SL)
     20.1  101.4   82.2  171.4 ^ rebuffer1243/Y (INVx3_ASAP7_75t_SL)
    ...
                             933.2   data arrival time
                             -97.9   slack (VIOLATED)

The table index from s16 drives the 16-to-1 entry multiplexers of both
banks, whose buffering takes 170 ps before the interpolation's multiplies
and adds begin. The next endpoints were u_motion.s16_motion (-51 ps),
u_bin.s6_long_sum (-10.5 ps) and u_chroma.s29_difference_h (-5.5 ps). At
N_GREEN = 9 the larger demosaic moved the motion channel's cells apart,
which made the same path 61 ps worse.

The fix moves work between the motion ranks without adding one: the short
sample is scaled once per column as it enters the window, the differences
move one rank earlier, and the table index is registered one-hot, so that
the last rank only selects, interpolates and applies the saturation
override. Its result is run p3.

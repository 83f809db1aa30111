First whole sign-off of the 1.2 GHz grade
=========================================

Run r16 is the grade ``dms_1200`` with the designed clock structure of r14
(three leaf buffers to a gate copy), built from a clean checkout of commit
091a5fc in a folder beside the project's with
``make signoff GRADE=dms_1200 SIGNOFF_FLAGS=--record``. It ended SIGNOFF FAIL
with 27 checks passed and one failed::

    FAIL  routing      5 of 7 items passed, 452 s
        fail rules/Cut_Short/V1: 1 ...: net5208 and obstruction: at 262.706 160.965 um
        fail rules/Cut_Spacing/V1: 1 ...: _21955_ and obstruction: at 234.774 117.517 um
    SIGNOFF FAIL dms_1200 (not signed off): 27 passed; failed: routing

Every other check passed, among them slack (setup +58.9 ps at SS, hold +12.6
ps at FF), clocks, IR drop, DRC, LVS, equivalence, the gate-level simulation
with the copied clock gates, and the goals (latency 31 cycles, one pixel per
cycle, the frozen outline).

Cause and fix
-------------

The router's own report held the same two cuts. Each is a V1 at a cell's
pin that meets the grid's V1 rows: ``net5208`` at the pin of
``u_window.s24_sites[6][8]`` and ``_21955_`` at
``u_window.s23_span_last`` (its second copy). Drawing the two nets again
reached the same pin access and left both, six rounds running::

    [WARNING DRT-9910] 2 violations are left after 6 rounds; this layout does not close.

The routing stage and the routed ECO now end with a mending step
(commit 16c1531): the cell at each point that the router reports
moves a few sites, east in odd rounds and west in even ones, held in place
while legalization moves its neighbours, and the nets of every cell that
moved are drawn again. On r16's global route both cuts went in the first
round, with 12 nets drawn again and the stage's setup unchanged::

    route round 1: u_window.s24_sites\[6\]\[8\]$_DFF_P_ moves 0.216 um, at net5208 (262.706, 160.965)
    route round 1: u_window.s23_span_last$_SDFF_PP0__clone2 moves 0.216 um, at _21955_ (234.774, 117.517)
    route round 1: 12 nets drawn again

Not judged
----------

The hand-off views and the own checks ran on this layout, but since the
sign-off failed they are not recorded. The figures that r16 wrote to
runs/signoff.csv were not kept; run r18 wrote the grade's record.

Runs r44 to r46: the clock with one stage fewer
===============================================

Revision B was to drop the leaf buffers of the core clock: each copy of a clock gate drives its
run of registers directly, ungated runs hang on a gate of the same master with its enable tied
high, the trunks are grouped by data flow (west and raw 0, raw 1 to motion, fused 0 to east),
each SRAM takes its clock from above its spine buffer through its own delay cells, and the
upper tree runs on M6 and M7 with twice the width and spacing. Three different attempts were
laid out on the ``dms`` grade at revision B's RTL (from the placement of run r42) and routed
through the repair stage. None met the plan's clock aims, and two of the three aims came out
worse than on release 1.2's tree, so revision B keeps release 1.2's tree (run r42, and the
release runs r47 and r48). The aims stand in ``signoff/pending``.

The figures are those of ``make check-clocks`` on the repaired stage ``18_eco`` with the
flow's own extraction, at SS with the late derate. The flow changes of r45 and r46 are kept
as ``runs/r46_clock_tree.patch`` (against commit 664807d), so that the attempt can be built
again with ``git apply``.

r44: strong gates in the wide regions
-------------------------------------

ICGx8DC gates drove runs of 20 registers in the band, the motion channel and the east strip,
ICGx5 gates runs of 10 elsewhere, on two BUFx16f spine buffers a spine, and the balance raised
every gate-level cell toward the latest one in steps of one BUFx2. The DC gates have a clock
pin of 5.75 fF against 2.13 fF for ICGx1 to ICGx5, so the 248 copies loaded the spines with
1.43 pF. Before the balance, the gate-level means of the east strip's lower spine buffer (51
DC gates) lay at 322 to 384 ps while the pair channels' lay at 225 to 253 ps, and the balance
took 3,782 delay cells to reach the latest::

    branch clock_spine_7_1   51 cells, means 322.4 to 384.1 ps
    branch clock_spine_2_0   28 cells, means 230.5 to 252.6 ps

r45: light gates, spine buffers a tap, balance in two levels
------------------------------------------------------------

Every region took ICGx5 (runs of 10 in the narrow regions and 16 in the wide ones), each tap's
gates were parted into groups of at most 20 on a spine buffer at the group's height (40
buffers), the root and trunk buffers became BUFx24, clock wires were estimated at half M6's
resistance for the wider rule, and the balance ran first on the spine buffers (toward the
latest) and then on the gates (toward the 90th percentile, adding a delay cell only where it
would not overshoot). The placement estimate was close to the aim, with spine subtrees of 182
to 275 ps before the balance and gate-level means of 244 to 271 ps after it. Once routed, the
far branches of the trunk nets were much slower than estimated. Trunk 2 drives 17 loads
over 468 um of M6 and M7, and its branch to the lower east spine buffer took 150 ps::

    clock_trunk_2/Y        BUFx24     load 75.4 fF    66.0 ps   109.1 ps
    clock_spine_7_0_0/Y    BUFx16f    load 36.7 fF   149.9 ps   259.0 ps   (wire and cell)

so the spread that the balance removed on the estimate came back with the routes.

r46: trunk buffers at the centroid of their spine buffers
---------------------------------------------------------

As r45, with each trunk buffer moved from the band to the centroid of its spine buffers, so
that its branches run half as far. The estimate narrowed the spread before the balance (231 to
287 ps) but raised the latest branch, and the routed tree changed little.

Figures
-------

========================================  =========  =========  =========  ==========
``dms``, SS, late derate                  r44        r45        r46        r42
========================================  =========  =========  =========  ==========
mean register insertion (aim 250 ps)      379.4      273.7      276.3      299.3
largest spread in a region (aim 25 ps)    33.7       68.3       66.3       39.0
region of that spread                     east       raw1       band       band
launch-late skew between units (aim 25)   67.3       62.8       56.2       64.3
setup after the repair (ps)               +34.3      +46.8      +54.1      +57.8
hold at FF after the repair (ps)          +14.4      +14.3      +14.8      +15.0
placed cells                              37,660     31,817     31,625     35,002
========================================  =========  =========  =========  ==========

r42 is release 1.2's tree on revision B's RTL. The worst pairs of units were ``u_chroma`` to
``u_out`` (r44), ``u_fused_lines`` to ``u_window`` (r45), ``u_core_reset_sync`` to
``u_window`` (r46) and ``u_core_reset_sync`` to ``u_direction`` (r42).

What limits the aims
--------------------

Removing the leaf stage takes about 35 ps off every register (r45 and r46 against r42), but
the spread within a region and the skew between units are set by the routed wires of the upper
tree, which the placement estimate misjudges by up to about 100 ps on the long trunk branches,
and the balance only adds delay, so it cannot bring a slow branch forward. With the worst pair
of units on different trunks, the 5% derates alone leave about 19 ps of the 25 ps aim. A
balance on global-route parasitics, and a trunk that reaches the foot of the channels through
fewer shared loads, were not tried. The ECO stage on revision B therefore keeps the leaf rule
of release 1.2, and the SRAM clocks keep their spine nets, since their lead (35 ps or more at
SS in r42) does not change without the leaf stage's removal.

Runs r44 to r49: the clock with one stage fewer
===============================================

Revision B drops the leaf buffers of the core clock: each copy of a clock gate drives its run
of registers directly, ungated runs hang on a gate of the same master with its enable tied
high, the trunks are grouped by data flow, each SRAM takes its clock from above its spine
buffer through its own delay cells, and the upper tree runs on M6 and M7 with twice the width
and spacing. Six layouts were made on the ``dms`` grade at revision B's RTL (from the placement
of run r42) and routed through the repair stage. None met the plan's clock aims. The fifth,
r48, improved on release 1.2's tree in all three in both grades and is the structure of
release 2.0 (commit 0b172e9, release runs r50 and r51). The aims stand in
``signoff/pending``.

The figures are those of ``make check-clocks`` on the repaired stage ``18_eco`` with the flow's
own extraction, at SS with the late derate. The flow of r45 and r46 is kept as
``runs/r46_clock_tree.patch`` (against commit 6cd76b6, in whose working copy r44 to r49 ran),
so that those attempts can be built again with ``git apply``. r47 and r49 differ from the
released flow only in the trunk groups and the choice of delay cells that their sections name.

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

r47: spine buffers matched on the global routes
-----------------------------------------------

As r46, but the spine buffers are no longer matched on the placement's estimate. The global
routing stage times the tree on the routes' parasitics and puts BUFx4 and BUFx3 delay cells in
front of the early spine buffers, in rounds with the routes drawn again, and the gates are
matched only within their own spine buffer's group at the tree stage. The pair channels came
within 14 to 24 ps, but the fused channels and the band stayed 51 and 54 ps wide. There the
spine buffers on the trunk of the fused pairs and the east strip took 55 to 60 ps against 32 ps
elsewhere, because the far branches of that trunk (17 loads) reached them with a slow slew.

r48: the east strip on a trunk of its own
-----------------------------------------

As r47, with the east strip's seven spine buffers on a fourth trunk buffer
(``CTS_TRUNK_GROUPS = west,raw0 raw1,raw2,motion fused0,fused1 east``). Every region came
within 35.3 ps and the mean fell to 264.9 ps. The same flow on ``dms_1200`` gave 263.7 ps,
36.1 ps and 41.2 ps, with setup +49.0 ps and hold +14.9 ps after the repair. Hold into the
SRAMs at FF is 27.4 ps (``dms``) and 28.8 ps (``dms_1200``) at the least, against 16.1 and
22.5 ps on release 1.2's tree.

r49: finer delay steps
----------------------

As r48, with BUFx8, BUFx4 and BUFx2 chosen in sets of up to three for the closest sum of
nominal delays of 17, 24 and 31 ps, and four rounds, each toward the latest branch of that
round. A delay cell at the end of a long trunk branch took 24 to 48 ps whatever its size (BUFx8
28.8 ps on average), because the branch's slew sets its delay, so every round overshot and
raised the target again, from 278 to 319 ps. r48's steps were kept.

Figures
-------

========================================  =======  =======  =======  =======  =======  =======  =======
``dms``, SS, late derate                  r44      r45      r46      r47      r48      r49      r42
========================================  =======  =======  =======  =======  =======  =======  =======
mean register insertion (aim 250 ps)      379.4    273.7    276.3    280.6    264.9    316.7    299.3
largest spread in a region (aim 25 ps)    33.7     68.3     66.3     54.0     35.3     40.6     39.0
region of that spread                     east     raw1     band     band     band     band     band
launch-late skew between units (aim 25)   67.3     62.8     56.2     55.7     54.2     48.4     64.3
setup after the repair (ps)               +34.3    +46.8    +54.1    +53.4    +72.3    +48.6    +57.8
hold at FF after the repair (ps)          +14.4    +14.3    +14.8    +15.3    +14.8    +14.4    +15.0
placed cells                              37,660   31,817   31,625   30,916   30,566   31,369   35,002
========================================  =======  =======  =======  =======  =======  =======  =======

r42 is release 1.2's tree on revision B's RTL, and r43 the same on ``dms_1200`` (304.1 ps,
42.0 ps and 42.8 ps). The worst pairs of units were ``u_chroma`` to ``u_out`` (r44),
``u_fused_lines`` to ``u_window`` (r45, r49), ``u_core_reset_sync`` to ``u_window`` (r46,
r47), ``u_motion`` to ``u_blend`` (r48) and ``u_core_reset_sync`` to ``u_direction`` (r42).

What limits the aims
--------------------

Removing the leaf stage takes about 35 ps off every register, and the mean now sits 15 ps above
its aim. The spread within a region and the skew between units are set by the routed wires of
the upper tree: its long trunk branches reach the spine buffers 30 to 60 ps apart, and a delay
cell at the end of such a branch adds 25 to 35 ps whatever its size, so the match cannot come
closer than about half that step. With the worst pair of units on different trunks, the 5%
derates alone leave about 19 ps of the 25 ps aim. A trunk that reaches the foot of the
channels through repeaters, so that every spine buffer sees a sharp slew, and delay steps made
of wire rather than cells were not tried.

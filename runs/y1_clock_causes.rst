Setup of dms from release 2.0 to 3.0 by clock stage
====================================================

The sign-off setup of ``dms`` at SS fell from +80.8 ps in release 2.0 (run r52, commit 1e3f13c) to
+54.6 ps in release 3.0 (runs r68 and r74, commit 9221f40, the same DEF). Revision C brought the
SRAM clock gates behind their feed buffers (run r60, +67.3 ps), the gate-level clock gates ICGx3 and
ICGx4 in place of ICGx5 (0.18 mW less in the clock cells, run r66) and the recovery stage, and the
clock report's worst pair of units rose to a launch-late skew of 60.3 ps. This record times the
worst paths of both layouts with their whole clock paths and separates what the clock cells did from
what the data paths did.

Run r77
-------

Release 2.0's layout was no longer on the machine, so it was built again as run r77 from a clean
clone of commit 1e3f13c in a folder beside the project's, with a build folder of its own and ``make
flow-gds`` at the default 8 threads (308 s for the stages, 320 s of wall time). Its final DEF is
release 2.0's, byte for byte::

    607b94a50ede3ac9791a8a612238d89b9ba3a7be2453b8f1bf20d84f56c5786e  build/flow/final/dms.def
    dms     607b94a50ede3ac9791a8a612238d89b9ba3a7be2453b8f1bf20d84f56c5786e  r52     (base checksums, release 2.0)

``signoff run signoff/dms.toml --only timing --out build/signoff/timing_only`` then extracted the
layout and timed it in 416 s, with r52's figures::

    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  slack        45 of 45 items passed, 196 s
    PASS  clocks       16 of 16 items passed, 416 s
    figures: period_ns=0.8889 setup_slack_ns=0.080755 hold_slack_ns=0.012893 timed_endpoints=28562 ...
    SIGNOFF PARTIAL dms (not signed off): 8 passed; not run: lock, design, bench, ...

Release 3.0's layout is r74's build, whose sign-off output holds its SPEF.

Timing of the paths
-------------------

``make report-paths`` timed both layouts in OpenROAD as the sign-off's session does (each run's own
``parasitics/SS.spef``, the RVT, LVT and SLVT libraries at SS with the sign-off's copies of the
register libraries, on-chip variation, the SPEF read before and after ``func.sdc``, whose 5% derates
on cells and nets and 26.7 ps of setup uncertainty apply). With these settings it gives r74's five
worst setup slacks exactly as the sign-off's own table does, and +80.8 ps on r77. The register pairs
are those of ``runs/y1_paths.txt``, for example, with ``R74`` set to r74's build folder::

    make report-paths THREADS=1 PATHS_NAME=r74 PATHS_ENDS=runs/y1_paths.txt \
      PATHS_DEF=$R74/flow/final/dms.def PATHS_SPEF=$R74/signoff/dms/parasitics/SS.spef \
      PATHS_CORNERS=ss PATHS_VTS="RVT LVT SLVT" PATHS_ANALYSIS=signoff PATHS_SPEF_FIRST=1 \
      PATHS_REGISTER_LIBS=$R74/signoff/dms/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM

Release 3.0's worst path, ``u_window.s24_sites[5][1]`` to ``u_direction.s25_green_v[16]``, keeps
88.8 ps on r77 and 54.6 ps on r74. Its clock stages, in ps at SS with the derates (each stage's
delay holds the wire into it):

=========================  ==============  =======  =======  =======  =======
stage                      master          r77      r77      r74      r74
                                           launch   capture  launch   capture
=========================  ==============  =======  =======  =======  =======
``clk`` port                               9.0      6.5      9.1      6.6
root buffer                BUFx24          35.0     30.5     35.5     31.0
east trunk buffer          BUFx24          110.7    95.7     110.3    95.6
delay cell of the spine    BUFx4           45.6     42.8     none     none
spine buffer               BUFx16f         35.5     27.4     53.0     43.9
clock gate                 ICGx5, ICGx4    46.4     35.2     49.6     36.7
register clock pin         SDFHx4, SDFHx3  1.9      0.5      1.8      0.2
=========================  ==============  =======  =======  =======  =======

In r77 the two registers hang on two spines of the east trunk, each behind a delay cell
(``clock_delay8786`` and ``clock_spine_7_2_0`` for the launch, ``clock_delay8787`` and
``clock_spine_7_2_1`` for the capture), and the clock paths part at ``clock_trunk_3``. In r74 they
share ``clock_spine_7_2_0`` and part at the gates (``u_icg_tap7_2_8`` of ``u_window`` and
``u_icg_tap7_2_4`` of ``u_direction``). Release 2.0's worst path, ``u_motion.s17_weight[2]`` to
``u_blend.s18_short_product[17]``, ran in r77 from ``clock_spine_3_3_0`` (108.0 ps) to
``clock_spine_4_1_0`` (62.7 ps), parting at ``clock_trunk_1``. In r74 both ends hang on
``clock_spine_4_1_0`` behind one delay cell.

=====================================  =============  =============  =============  =============
figure, ps                             r68's worst    r68's worst    r52's worst    r52's worst
                                       pair on r77    pair on r74    pair on r77    pair on r74
=====================================  =============  =============  =============  =============
setup slack                            +88.8          +54.6          +80.8          +81.3
launch clock at the register (late)    283.9          259.3          273.5          239.3
capture clock at the register (early)  238.6          214.0          199.7          198.6
pessimism removal                      21.9           30.8           15.9           28.3
launch-late skew                       23.4           14.5           57.9           12.4
data path, clock pin to D              727.3          777.1          699.8          751.2
setup time                             22.8           15.9           23.6           17.3
=====================================  =============  =============  =============  =============

In release 3.0 the launch-late skew of these two paths is 8.9 and 45.5 ps smaller and their setup
time 6.9 and 6.3 ps smaller, while their data paths are 49.8 and 51.4 ps longer. Apart from about a
picosecond of the gate masters and half a picosecond of the recovery stage (below), the loss of 26.2
ps in the worst figure lies in the data paths.

Causes
------

**Feed buffers.** The ten BUFx2 feeds of the SRAM gates hang on the root net, where release 2.0 had
four BUFx4 macro clock buffers and four BUFx2 and two BUFx3 delay cells of the macro clocks. The
root buffer's load went from 70.2 to 70.9 fF and its late delay from 35.0 to 35.5 ps. The root is
shared by launch and capture of every ``clk`` path, so its delay cancels in the slack of every
register path and the pessimism removal takes back its derates. The feeds draw 0.027 mW on the
workload (r74's sign-off power table). Their share in the new spine match (all seven spines of the
east trunk behind a BUFx4 delay cell in r77, three of seven behind a BUFx3 in r74) cannot be told
apart from the rest of revision C on these two layouts.

**Gate masters.** The gate-level gates of each layout were given the other release's masters in the
same session, on the same wires (``PATHS_SWAP`` with ``runs/y1_gates_icgx5.txt`` and
``runs/y1_gates_icgx3_icgx4.txt``; 507 gates in r74, whose ten SRAM gates are ICGx5 already, and 515
in r77). ICGx5 in r74 gives +55.4 ps (0.8 ps more), and ICGx3 and ICGx4 in r77 give +79.7 ps (1.1 ps
less). The master acts through the registers' clock edges, 33.1 ps of slew at the launch register
with ICGx5 against 37.3 ps with ICGx4, which moves clock to output and setup time, while the skew
stays within 0.8 ps. ``report_power.tcl`` with the same what-if (``POWER_SWAP``) on r74's layout and
its sign-off activity at TT gave 19.950 mW of standard cells with ICGx5 against 19.778 mW as built
(the sign-off's own table reads 19.816 mW), 0.172 mW, as run r66 found 0.18 mW.

**Recovery stage.** In r68 the stage moved its own worst setup from +53.4 to +52.9 ps and the
standard cells at the stage from 19.765 to 19.555 mW (Runs r68 and r69: release 3.0, revision C of
both grades, section Recovery stage).

**Data paths.** Both paths run on SLVT logic in both layouts (r77's pair of ``u_window`` and
``u_direction`` also passes one LVT hold buffer, 35.4 ps). On that pair r74's data path holds 14
FAx1 and 3 MAJx2 cells (416.1 and 102.3 ps of its 777.1 ps), r77's 10 FAx1 and 8 MAJx2 (297.7 and
237.4 ps of 727.3 ps). The netlists come from different synthesis runs of revision B's and C's RTL
and from different placements. The repair on the global routes (``groute.tcl``) stops at its setup
margin of 30 ps on the routes' estimate, and its stage ended at +72.2 ps in r77 and +40.7 ps in r74
(``reports/stages.tsv`` of each build), so in r74 the repair had no reason to shorten these paths.
From r52 to r60 (+67.3 ps), r67 (+62.6 ps, with the new gates) and r68 (+54.6 ps, the scan enable's
slews repaired after the tree) the worst sign-off setup moved by 5 to 14 ps at each rebuild.

**The worst pair.** The 60.3 ps of r74's clock report belong to the pair ``u_fused_lines`` to
``u_window``, whose worst path keeps 550.9 ps of setup::

    u_window           u_direction           442         40.5      14.4      45.6
    u_fused_lines      u_window               80        550.9      60.3      60.3

The report reads the hand-off SPEF, the router's own extraction, so its slacks lie under the
sign-off's. In release 2.0 the worst pair (``u_motion`` to ``u_blend``, 54.2 ps) carried the worst
path, which has 57.9 ps of launch-late skew in the table above. In release 3.0 that path has 12.4
ps, and the worst pair lies far from the worst path.

Setup against power
-------------------

The setup in the table is the worst sign-off setup of the layout, the power that of the standard
cells on the sign-off's workload at TT.

==========================================  ================  ================  =========
change                                      worst setup       standard cells    ps per mW
==========================================  ================  ================  =========
ICGx5 to ICGx3 and ICGx4 on r74's layout    -0.8 ps           -0.172 mW         4.7
ICGx5 to ICGx3 and ICGx4 on r77's layout    -1.1 ps           -0.18 mW (r66)    6.1
ICGx3, ICGx4 to ICGx2, ICGx3 on r74's       -1.4 ps           -0.079 mW         17.7
SRAM gates' feed buffers                    0 on these paths  +0.027 mW         none
recovery stage, r68                         -0.5 ps           -0.21 mW          2.4
data paths, r68's worst pair                -34.2 ps          none              none
==========================================  ================  ================  =========

The step to ICGx2 and ICGx3 takes ``runs/y1_gates_icgx2_icgx3.txt``. The recovery stage's figures
are its own timing and power.

A new level should take ICGx3 in the narrow regions and ICGx4 in the wide ones, as revision C does.
The step from ICGx5 costs about a picosecond of worst setup for 0.17 mW, less than 5 ps a mW on
r74's layout, and the skew of the worst paths does not move with it. The next step down costs 1.4 ps
for 0.08 mW, about four times as much a mW, and raises the clock slew at the worst path's launch
register from 37.3 to 46.0 ps at SS, so ICGx2 should not be taken. ICGx5 pays only in a level that
closes within about a picosecond of its margin. The setup that a level keeps is set by its data
paths after the repair on the global routes, which moved 34 ps on one register pair between these
releases, far more than any clock cell.

What was not checked
--------------------

r77 ran the sign-off's timing group alone, so its DRC, LVS, power, function and record checks were
not run, and the figures of r52 that they give hold for r77 only through the same DEF. The what-ifs
keep every place and wire, while ICGx5 is wider than ICGx3 and ICGx4 and a real layout would place,
match and repair again. r77 has no sign-off activity, so the power of its what-if was not measured,
and the table takes r66's figure. The power runs' base reads 0.038 mW under the sign-off's own
table, which was not traced. r60's layout was not rebuilt, so the feed buffers' share in the spine
match and placement is not separated from the RTL change. Hold at FF, the shift mode and the port
paths were not compared.

Runs r59 to r67: revision C's macro clock gates and the recovery stage
======================================================================

These runs laid out revision C (commit e03d380 and the flow commits after it) in working copies
beside the project folder, to place the SRAM clock gates and to find a recovery stage that keeps
its guard band. Runs r61 and r62 started from a copy of release 2.0's ``dms`` build (r52) instead.
None is released. Setup is the flow's own figure after the routed repair (``stage eco`` in
``logs/eco.log``) unless a sign-off figure is named, and power is the recovery record's workload
figure at the typical corner on the sign-off activity of r60.

SRAM clock gates (r59, r60)
---------------------------

In r59 each macro's gate took its clock straight from the root net, because hold into every macro
at FF stayed under 15 ps on the trunks at the tree stage. The global router then routed the root
net on M2 to M4 (guides of 186, 202 and 114 um there against 42 and 31 um on M6 and M7), since a
net that reaches a clock gate's pin counts as a leaf net. The far trunks came 40 to 50 ps late
(``clock_trunk_2`` input at 132.8 ps against 80.8 ps in r52), the spine match raised every
register to them, and the mean insertion at SS rose to 299.4 ps::

    spine balance: 71 delay cells, gate-level means 330.3 to 357.6 ps, mean of means 341.8 ps

r60 feeds each gate through one BUFx2 (``CTS_MACRO_FEED``), so the trunk and root nets keep only
buffer pins and stay on M6 and M7. The spine match went back to 31 delay cells and a mean of 263.4
ps, all ten gates took the root net, with leads of 75 to 86 ps at SS and hold into the macros of
29 to 46 ps at FF at global route. The whole sign-off of r60 ended SIGNOFF PASS with 29 checks
(setup +67.3 ps, hold +14.5 ps, 76.1 mW on the workload, of which 30.8 mW in the macros' views and
20.3 mW in the standard cells). Its own checks ran on a layout that ``make`` rebuilt at 8 threads
after a flow at 4 threads and also passed, the scan shift through the new gates included.

Recovery stage (r61 to r67)
---------------------------

====  ==========  ===============================================  =======  ============  =========
run   grade       stage settings                                   cells    std. cells    setup after
                                                                   changed  at the stage  routed repair
                                                                            (mW)          (ps)
====  ==========  ===============================================  =======  ============  =========
r61   dms (r52)   guard band + 5 ps, hold judged in the stage      4,518    20.384 to     not reached
                                                                            19.896
r62   dms (r52)   as r61, changed nets routed on M2 to M5          4,518    not measured  +1.4 in the
                                                                                          stage
r63   dms         guard band + 5 ps, hold left to the repair       3,778    not measured  +19.3
r64   dms         as r63, fanin of ends under 20 ps of hold kept   3,310    20.031 to     +31.7
                                                                            19.698
r65   dms_1200    as r64                                           3,425    default       +25.9
                                                                            activity
r66   dms         as r64, guard band + 20 ps, ICGx3 and ICGx4      2,420    19.829 to     +44.5
                                                                            19.555
r67   dms         as r66, untimed cells kept                       2,253    19.829 to     +45.2
                                                                            19.564
r67   dms_1200    as r66, untimed cells kept                       3,067    default       +47.6
                                                                            activity
====  ==========  ===============================================  =======  ============  =========

r61 judged hold in the stage and failed: 124 pins fell from 10 ps or more below it, because 3,801
rerouted nets added coupling beside the trunks and ``clock_trunk_1`` came 4.9 ps later. r62
routed the changed nets below the clock layers, and the detours took setup to +1.4 ps. From r63
on, the stage reports the holds that the reroute moves and leaves them to the routed repair.

In r63 the routed repair then padded ends on paths that recovery had brought near the band. One
end, ``u_fused_lines.port[1].u_port.odd.waiting_data[8]``, went from 136.0 ps after recovery to
19.3 ps under three HB1 cells (25 to 30 ps each at SS). r64 keeps every cell in the fanin of an end
under 20 ps of hold at FF as routed (1,124 ends, 4,893 cells in ``dms``), and its worst path after
the repair was a clock skew of 29 ps on an untouched path (+31.7 ps). r66 adds 20 ps to the band
for the reroute and the repair, whose worst setup moved by 10 to 15 ps in every run, and takes the
gate-level gates down to ICGx3 and ICGx4, which took the clock cells from 4.762 to 4.585 mW.

The whole sign-off of r65 failed its electrical check on 341 scan enable pins (slew up to 443 ps
against 320 ps). The stage had downsized the scan enable's tree (234 BUFx12f to BUFx6f), whose
cells had no timed path in func and so an infinite slack. r67 keeps untimed cells. Its partial
sign-off (``--only electrical,slack``) passed in ``dms`` (setup +62.6 ps, hold +15.1 ps) but
failed in ``dms_1200`` on 11 pins at 326.8 ps behind a BUFx2 with 40 loads on the scan enable's
tree, a net that the tree stage had loaded with clock gate copies after the repair stage sized
it. ``timing.tcl`` now repairs those slews with the case on ``scan_en`` lifted (commit 2f94031);
with it the partial sign-off of ``dms_1200`` passed (setup +58.9 ps, hold +14.9 ps, final +43.2
ps in the flow). In ``dms`` the same change moved the routed layout, and the stage's Vt pass left
16 pins that no change on or beside their paths explained, so the stage now takes such a pass
back as a whole. That ``dms`` layout recovered 1,177 cells by size alone and ended at +36.7 ps in
the flow's timing. These are the layouts of commit 2f94031 that the release runs rebuild.

The workload aim
----------------

The plan asks the standard cells for at least 5% less than release 2.0 on the workload (19.6 mW
in ``dms``, 20.8 mW in ``dms_1200``). Three attempts were made: recovery with a narrow margin
(r61, 2.4% at the stage on release 2.0's layout, r63), recovery that keeps the fanin of ends that
the repair pads (r64, 1.7%), and recovery with a wider margin and smaller gate masters (r66 and
r67, 1.4% at the stage and 0.18 mW of clock cells). The registers' clock pins and the clock cells
carry about 60% of the standard-cell power on the workload, and the stage may change neither; the
release figures and the verdict stand in the release record.

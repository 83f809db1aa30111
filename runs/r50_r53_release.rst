Runs r50 to r53: the release builds of revision B
=================================================

Release 2.0 is revision B of both grades: the saturation rule in the RTL (commit 051c667), the
spare mix of commit 6cd76b6 and the clock of run r48 (commit 0b172e9). Each grade was built from
a clean checkout beside the project folder with ``make flow-gds`` and then ``make signoff
SIGNOFF_FLAGS=--record`` in the same checkout, which signs the layout off, runs the own checks
and writes the hand-off views. Every final DEF is byte for byte that of the development build
r48, with SHA-256 607b94a5... (``dms``) and ac72a725... (``dms_1200``), now in
``runs/base_checksums.tsv``.

r50 and r51: a missing model
----------------------------

The first pair was built from commit ec99a20. Both ended SIGNOFF PASS with 28 checks passed, and
every own check passed but the scan shift, which stopped before simulating::

    FAIL scan chains: no model for ICGx5_ASAP7_75t_L (clock_free_0_2_0)

The kit ships no simulation model of its clock gates, and the check had one for ICGx1 alone,
the master that synthesis places and that every gate-level cell had been until revision B.
Commit 1e3f13c adds a model of ICGx5 beside the check (``tests/scan/models/``), with which all
16 chains of r50's layout shift. Nothing that the layout or the sign-off command reads changed.

r52 and r53: the release
------------------------

The second pair was built from commit 1e3f13c. ``make flow-gds`` took 502 s (``dms``) and 507 s
(``dms_1200``), ``make signoff SIGNOFF_FLAGS=--record`` 1,292 s and 1,112 s, and ``signoff run
--release`` on the same layouts 824 s and 852 s::

    r52  SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    r52  SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    r53  SIGNOFF PASS dms_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    r53  SIGNOFF PASS dms_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Every own check passed on both, among them::

    PASS scan shift: 16 chains, 647 shifts, longest chain 519
    pass hold margin: shift at FF +12.9 ps, at least 10.0 ps kept for the chip          (dms)
    PASS lef pins: build/handoff/dms.lef as flow/pins_release_1_3.tsv: outline 270.108 BY 180.09 um
         CLASS BLOCK, 138 pins (43 west, 51 east, 42 north, 2 inside the outline) on M4,M5,M9, shapes
         and order along each edge unchanged
    PASS spare cover: every register within 25 um of a group, farthest 21.3 um
    PASS power split

The sign-off excerpts are in r52_signoff_excerpt.txt, r53_signoff_excerpt.txt,
r52_release_excerpt.txt and r53_release_excerpt.txt. The figures of r52 and r53 were also read on
r50 and r51, whose layouts and sign-off figures are the same.

Against release 1.3
-------------------

Release 1.3's figures are those of runs r40 and r41, the base layers of release 1.2 with the
change on metal. Its power was signed off on a workload whose level lay above every sample
(2,047); its clock network was read from a power run of the same layouts on revision B's
workload (level 1,800), which gave the same clock power.

========================================  ==============  ==============  ==============  ==============
figure                                    ``dms`` 1.3     ``dms`` 2.0     ``dms_1200``    ``dms_1200``
                                          r40             r52             1.3, r41        2.0, r53
========================================  ==============  ==============  ==============  ==============
setup, func, SS (ps)                      +62.9           +80.8           +14.1           +59.9
hold at FF, smallest (ps)                 +12.5           +12.9           +11.4           +14.7
hold into the SRAMs at FF (ps)            +16.1           +27.4           +22.5           +28.8
smallest SRAM lead at FF (ps)             29.8            30.6            15.1            36.4
static IR drop VDD / VSS (%)              1.72 / 1.92     2.09 / 2.06     2.14 / 1.99     1.86 / 1.83
power on the workload (mW)                79.7            77.3            85.5            82.4
clock cells (mW)                          7.01            4.84            7.74            5.17
registers' clock pins (mW)                7.61            7.60            8.13            8.13
rest of the standard cells (mW)           8.30            8.16            9.12            8.60
clock mean insertion, SS (ps)             290.1           264.9           304.0           263.7
largest spread in a region (ps)           36.6            35.3            35.5            36.1
launch-late skew between units (ps)       41.9            54.2            61.2            41.2
placed cells, spares counted              34,534          30,860          37,128          31,446
SLVT share, spares counted (%)            8.70            10.85           10.61           11.28
spare groups                              88              63              87              76
AOI22x1 / OAI22x1 spares                  88 / 88         126 / 126       87 / 87         152 / 152
XNOR2x1 / XOR2x1 / FAx1 spares            176 / 88 / 88   63 / 0 / 63     174 / 87 / 87   76 / 0 / 76
========================================  ==============  ==============  ==============  ==============

The worst setup path of ``dms`` is now ``u_motion.s17_weight[2]`` to
``u_blend.s18_short_product[17]`` (+80.8 ps), and of ``dms_1200`` ``u_motion.s17_short_scaled[3]`` to
``u_blend.s18_short_product[23]`` (+59.9 ps). The smallest hold at FF of ``dms`` is the
removal of ``rst_n`` at ``u_core_reset_sync.first_stage`` in shift mode (+12.9 ps); register to
register it is +14.4 ps on the scan link from ``u_fused_lines.s20_fused[2]`` to
``s20_fused[1]``, and in ``dms_1200`` +14.7 ps on the same kind of link. The clock report's
worst pair of units is ``u_motion`` to ``u_blend`` in ``dms`` and ``u_in`` to
``u_fused_lines`` in ``dms_1200``.

The clock network's share fell by 2.2 and 2.6 mW, all of it in the clock cells: the leaf
buffers went, and so did most delay cells (``dms``: 515 ICGx5 gate-level cells, 40 spine
buffers, 5 BUFx24 and 44 delay cells against 335 ICGx1, 335 BUFx8 leaves and 1,187 BUFx2 delay
cells in release 1.3). The registers' clock pins draw the same. The spare groups came out fewer than release
1.2's 88 and 87, because the placement rounds that add groups beside registers that moved away
from the cover added fewer; every register still lies within 21.3 um of a group.

Static VSS drop of dms_1200 in release 3.0
==========================================

The sign-off of run r75 (``dms_1200``, release 3.0) read a static VSS drop of 2.61%, against 1.83%
in release 2.0 (r53) and 1.80% in ``dms`` (r74), while VDD stayed at 1.70% and the grid is
release 2.0's. The drop was traced on r75's own sign-off output, the VSS voltage and current maps
of its IR check and the layout that it read, from a clone of commit 9221f40 on r75's build folder,
and compared with r74's in the same way (runs/r74_r75_release.rst)::

    r75  ir     drop/VSS                 2.6073 % (at most 3), 18.3 mV at _22221_ (268.839, 99.36)
    r74  ir     drop/VSS                 1.7973 % (at most 3), 12.6 mV at u_window.s24_sites[11][11]$_DFF_P_ (268.245, 160.38)
    r53  ir     drop/VSS                 1.8263 % (at most 3), 12.8 mV at _22279_ (268.839, 102.06)

Where the drop is made
----------------------

The worst node is the east end of the VSS rail at y = 99.36 um, which rows 363 and 364 share, at
the core's east edge. The east strip lies between fused pair 1 (macro edge at 257.66 um) and the
edge, and it has one pair of M9 straps, VSS at 261.144 to 262.744 um and VDD at 264.344 to 265.944
um. The macro cuts every rail, so a rail east of the VSS strap is fed from the strap's via stack
alone, through up to 6.3 um of the 18 nm M1 rail (1.268 ohm a square in the sign-off, about 70 ohm
a um). The cells at the worst node itself (``_22221_``, ``_22222_``, INVx1) draw almost nothing.
The drop is made 0.2 to 2.6 um east of the strap's edge, where two clock buffers stand with their
VSS pins on the same rail:

=====================  ============  ===================  ===========  ===============  ==============
instance               master        place (um)           orientation  VSS rail (um)    workload power
=====================  ============  ===================  ===========  ===============  ==============
``clock_spine_7_1_1``  BUFx16f       262.980, 99.090      FS           99.36 (top)      37.1 uW
``clock_trunk_3``      BUFx24        263.736, 99.360      N            99.36 (bottom)   36.1 uW
=====================  ============  ===================  ===========  ===============  ==============

The current map shows 125.5 uA climbing that rail's stack from V1 to V8 under the VSS strap,
against 26.0 and 22.9 uA on the VSS rails beside it, and 120 uA running east on the M1 rail just
past the strap. The rail reads 4.1 mV over the stack (0.9 and 0.8 mV beside it), 13.3 mV at
263.7 um and 18.3 mV at its end. VDD is not affected, because the two buffers sit on different
VDD rails, each within 1.4 um of the VDD strap.

The grid is not at fault. Every one of the east strip's 330 rails has its V1 row under the VSS
strap and its stack up to M9 in the current map, the strap runs the full height (1.07 to 179.02
um), and the straps are those of release 2.0. The grid does give a single BUFx24 about 11 mV at
the rail's end there (r74's trunk buffer, below), so two such cells on one rail take the drop
past release 2.0's figure.

Cause
-----

The tree stage puts these buffers on one rail. Each root, trunk and spine buffer is placed midway
between the nearest VDD and VSS straps (since run r20, runs/r19_r24_release.rst), which is x =
263.54 um for every one in the east strip, and each trunk buffer at the centroid of its spine
buffers. The east trunk drives the east spine's seven buffers, spread evenly from 18 to 174 um, so
its centroid falls next to the middle one, ``clock_spine_7_1_1``: 98.9 um in r75 (the spine buffer
at 99.09 um) and 100.7 um in r74 (at 100.71 um). Both cells are placed at one spot in both grades,
and legalization parts them. In r75 it left them in rows 363 and 364, whose shared rail is VSS. In
r74 it left them three rows apart, on VSS rails of their own (100.98 and 101.52 um), which read
8.9 and 11.4 mV. The r53 layout was not at hand, and its worst node lies in the same corner.

To confirm the cause, the drop analysis that the sign-off wrote for r75's VSS net (in its output
folder, with its instance powers and sources) was run again by hand in OpenROAD, as a diagnosis
only and with no script kept in the project: first unchanged, which gave r75's voltage map byte
for byte, then on a copy with ``clock_trunk_3`` moved two rows north onto
the fill of row 367 at (263.898, 100.170) um, orientation FS, a legal place whose VSS rail (100.44
um) holds no other clock buffer:

====================================  =================  =================  =================
figure                                r74 (``dms``)      r75                r75, trunk buffer
                                                                            two rows north
====================================  =================  =================  =================
VSS drop, sign-off's analysis         1.80% (12.6 mV)    2.61% (18.3 mV)    1.99% (14.0 mV)
worst VSS node (um)                   268.245, 160.38    268.839, 99.36     268.245, 158.22
VDD drop                              1.67%              1.70%              1.70%
VSS rail of ``clock_trunk_3``         101.52             99.36              100.44
VSS rail of ``clock_spine_7_1_1``     100.98             99.36              99.36
current up those rails' stacks        78.9 / 69.8 uA     125.5 uA           69.3 / 74.0 uA
drop at those rails' east ends        11.4 / 8.9 mV      18.3 mV            12.0 / 8.9 mV
====================================  =================  =================  =================

With the buffers apart, ``dms_1200``'s worst VSS node moves to the rail of ``clock_spine_7_2_1``
(158.22 um), as ``dms``'s lies on that of the same buffer (160.38 um).

.. image:: y2_vss_map.png
   :alt: VSS drop at each cell pin of the east strip near the worst node of run r75, with the
         M9 straps, the V1 rows and the two clock buffers, as built and with the trunk buffer
         moved two rows north

The picture was drawn by ``scripts/ir_map.py`` from r75's VSS map and the trial's.

Fix
---

The layouts of ``dms`` and ``dms_1200`` stay as released, at 2.61% against the limit of 3%. For
a new level the tree stage should keep the root, trunk and spine buffers off each other's supply
rails. Two cells in the same or adjacent rows share a rail, so no two of these buffers may stand
so within one strap span: after legalization a trunk buffer that does is moved two rows further
from the other and legalized again. The grid needs no change for this.

What was not checked
--------------------

The trial is not a layout run. Its moved buffer keeps its old wires, so timing, routing, DRC and
the clock arrivals of the trial were not judged, and it has no row in the table of runs. Release
2.0's layout (r53) was not at hand, so its buffers' rails were not read. Only the static drop at
the sign-off's workload power was looked at, and current density was not judged (the kit gives no
limit).

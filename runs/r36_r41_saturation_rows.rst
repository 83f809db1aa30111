Runs r36 to r41: the saturation change on metal only
=====================================================

Release 1.3 makes the row saturation rule (eco/saturation_rows) on the spare cells of the
release 1.2 base layers of both grades, whose final DEFs are checked against
``runs/base_checksums.tsv`` before every run. ``scripts/eco_map.py`` maps the change onto the
grade's spares and ``flow/eco_metal.tcl`` makes it. Runs r36 to r39 were made in the project
folder on the r29 and r30 bases, and r40 and r41 are the release builds of both grades from a
clean checkout. Every change list below left every base-layer cell as it was (frozen check:
cells added, removed, resized and moved 0).

The mapping
-----------

The script finds six new registers (eight from r38 on, when the s10 flag became three bits) and
one changed register in both grades' netlists, and no other changed endpoint::

    new      u_vresample.s10_row_saturated (three bits from r38), s11_row_saturated
    new      u_motion.s12_row_saturated to s15_row_saturated
    changed  u_motion.s16_saturated: new D = base D OR s15_row_saturated; only the OR is mapped

The cone is cut at 56 routed nets: the 33 long bits of ``u_raw_lines.s9_rows``, the
``saturation_level`` fields of both settings banks and ``u_raw_lines.s9_tag``. The first
master set (every spare logic master but the XNOR, XOR and full adder, which the restricted
synthesis did not use) fits within reach in both grades. The sets without AOI22, without
OAI22, or of NAND, NOR and inverters alone were larger and ran short of one master within
30 um. AOI22 and OAI22, one of each per group, are the scarce types, and the change spreads
over about 40 groups well beyond the reserve beside the ranks.

Development runs
----------------

Two development runs of the script, with ``ECO_ROOT`` outside the project, came first. The
first ``dms`` list had no buffers: setup fell from +74.5 to -128.7 ps in the flow's timing on
``s9_tag`` to the s10 flag, whose register drove 28 fF. The first ``dms_1200`` list buffered
the worst path but not the taps: setup fell to -73.8 ps on the base's own ``s9_rows`` to
``s10_long_outer`` adder paths, which the new loads on the row registers slowed. The script
then took a buffer at every tap that would gain more than 4 fF.

r36 and r37: the first complete lists
-------------------------------------

With those buffers the ``dms`` change (r36) held +32.5 ps in the flow's timing (+37.7 ps in
sign-off's), and its whole sign-off passed 28 checks but failed electrical, with 25 pins over the 320 ps slew limit at SS,
and record, which had no row for the new configuration yet::

    slew/func/SS: 25 pins over; worst spare_08_NOR2x1_1/B 0.4125 ns (at most 0.32)

Weak x1 spares drove wires of 100 to 190 um. The ``dms_1200`` change (r37) missed setup in the
sign-off's timing by 2.2 ps, on the bank select of the level::

    setup/func/SS: -0.002175 ns, u_raw_lines.s9_tag$_DFF_P_/QN to spare_11_SDFHx1_0/D
    s9_tag 304.1 ps late clock, three buffers and inverters to the select   212 ps
    select, level buffer, compare (an OAI22x1 on 11.6 fF, 142 ps), OR       456 ps
    capture clock of the s10 flag 257.4 ps (early, derated)

Attempts on ``dms_1200``
------------------------

#. r37b: the drive of each master taken from its Liberty tables instead of the number in its
   name, which read about 40% strong. The buffering of the worst path then stopped after three
   buffers and setup read -91.8 ps in the flow's timing. Reverted.
#. r37c: a spare buffer on every new net whose estimated load would take its driver past 240 ps
   of slew, the fix of r36's electrical failure. ``dms`` then read +74.5 ps (the change no
   longer held the worst path), ``dms_1200`` -14.5 ps, because the buffer on the level wire
   added 77 ps in series while it took 70 ps off the compare.
#. r37d: the s10 flag takes the latest leaf of its gate within 25 um. No leaf near it is later
   than its own (299.8 ps at SS), and setup stayed at -14.5 ps.
#. A cofactored form of the logic, with the tag at the end of each path, tried in the mapping
   alone: the restricted synthesis merged the two copies back into one select in front of one
   compare, so it never reached the stage and was dropped.
#. r38 (``dms``) and r39 (``dms_1200``): the three compares registered apart at s10 and ORed at
   s11, two more spare flops and no added stage. ``dms`` held +53.4 ps and ``dms_1200`` +6.0 ps
   in the flow's timing, with hold at FF of 13.5 and 11.2 ps.

The RTL patch was changed for the last attempt, within the change's six stages of slack. The
slew buffering and the leaf rule stay in the script. The requirements list a target as a miss
after three well-founded attempts. The fifth try met it, so nothing is pending, and the runs
above are all that were made. Runs marked with an asterisk in the runs table ran on working
copies of their commit with the script as described here.

r40 and r41: the release builds
-------------------------------

Commit 4f50b95 was cloned into a folder beside the project's and built with ``make signoff
SIGNOFF_FLAGS=--record`` (r40, ``dms``) and ``make signoff GRADE=dms_1200
SIGNOFF_FLAGS=--record`` (r41). Each rebuilt its base, whose final DEF has the recorded checksum
(``27fee065...`` and ``2a3a385f...``), signed the base off, made the change and signed it off,
and ran the own checks and the hand-off of both. The change's layouts equal r38's and r39's
(same DEF), and its change lists equal theirs but for the command line in their first line.

``dms`` (r40, 3,005 s): the base ended SIGNOFF PASS with 28 checks, the change SIGNOFF PASS
with 29 (frozen and the goals among them), and the own checks and hand-off of both passed. The
change's worst hold path at FF is its own, from an s10 to the s11 flag flop (+12.5 ps), and its
worst setup path holds +62.9 ps. ``dms_1200`` (r41, 2,476 s after ``make flow-gds`` in the same
checkout): the base ended SIGNOFF PASS with 28 checks, the change SIGNOFF PASS with 29, and the
own checks and hand-off of both passed. ``signoff run --release`` on each change's layout then
ended SIGNOFF PASS with 30 checks, the record check among them (1,059 s and 717 s, excerpts in
r40_release_excerpt.txt and r41_release_excerpt.txt).

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless marked)
     - ``dms`` base (r31 = r40)
     - ``dms`` 1.3 (r40)
     - ``dms_1200`` base (r32 = r41)
     - ``dms_1200`` 1.3 (r39 = r41)
   * - setup, func, SS
     - +84.3 ps
     - +62.9 ps
     - +53.5 ps
     - +14.1 ps
   * - hold, func and shift, FF
     - +13.2 ps
     - +12.5 ps
     - +15.0 ps
     - +11.4 ps
   * - setup, shift, SS
     - +691.5 ps
     - +691.5 ps
     - +654.8 ps
     - +654.8 ps
   * - hold into the SRAMs at FF (ECO stage, same extraction before and after)
     - +16.1 ps
     - +16.1 ps
     - +22.5 ps
     - +22.5 ps
   * - static IR drop VDD / VSS (estimate)
     - 1.70 / 1.92%
     - 1.72 / 1.92%
     - 2.09 / 1.99%
     - 2.14 / 1.99%
   * - power on the workload (estimate)
     - 79.6 mW
     - 79.7 mW
     - 85.3 mW
     - 85.5 mW
   * - stage spread after routing (own check)
     - 122.4 ps
     - 113.1 ps
     - 107.7 ps
     - 106.4 ps
   * - spares used (mapping report, and the stage's scan hold cells)
     - none
     - 175 and 2
     - none
     - 206 and 1
   * - nets rerouted (frozen check)
     - none
     - 334
     - none
     - 328
   * - cells added, removed, resized, moved (frozen check)
     - none
     - 0, 0, 0, 0
     - none
     - 0, 0, 0, 0

Spares used by master (``dms`` / ``dms_1200``): AOI22x1 16 / 22, BUFx2 23 / 26, BUFx4 20 / 27,
INVx2 48 / 53, NAND2x1 14 / 26, NOR2x1 11 / 16, OAI22x1 35 / 28, SDFHx1 8 / 8, and HB4xp67 2 / 1
taken by the stage for scan hold. By region, ``dms`` uses 40 in the band, 1 in raw 0, 105 in raw
1 and 29 in raw 2 over 39 groups, ``dms_1200`` 55 in the band, 5 in the motion channel, 121 in
raw 1 and 25 in raw 2 over 40 groups. The farthest used group lies 178.8 um (``dms``, group 12
in raw 2) and 159.9 um (``dms_1200``, group 68 in raw 1) from the centroid of the s10 registers,
far beyond the 40 um reserve, as U3 of the review expected. No master ran short within 30 um of
the change's fixed pins.

The eight new flops take the leaves of their ranks' gates within 14 um and arrive within the
range of their ranks' registers at SS and FF (stage report of the change). They join chain 2
(``dms``) and chain 4 (``dms_1200``) as one run, each with a spare HB4xp67 where a link held
less than 13 ps at FF, and the scan shift through all 16 chains passes.

What was not checked: the DRC deck ran on 107 of the die's 532 windows in each run; the two-site
line of the horizontal mirror cannot be driven at the port; the power and IR figures rest on the
typical-only SRAM views.

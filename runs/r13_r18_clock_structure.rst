The designed clock structure
============================

Runs r13 to r18 replace the tree builder's tree of ``clk`` with the
structure of the plan (doc/physical.rst, Clock structure), in the grade
``dms_1200`` first. Each trial of the tree stage started from r12's placement
(``12_detail``) in a folder of its own; the whole runs went from the tree
stage, or from the stage that changed, to GDS at 8 threads.

Tree stage trials (r13)
-----------------------

The mean arrival of the registers under each gate-level cell was read at SS
with placement parasitics, before any delay buffer.

=====================================================  ==============  ===========
structure                                              gate-level      decided
                                                       means (ps)
=====================================================  ==============  ===========
gates at the spine heads in the band, builder's trees  228 to 404      no
  below them
taps at four lengths of each spine, a tap buffer       324 to 384      no
  each, builder's trees below the gates
own leaf buffers of 20 registers, spine buffers in     200 to 305      yes
  the spine, two spines to a trunk buffer
the same, four spines to a trunk buffer                200 to 341      no
the same, 12 or 8 gate-level cells to a spine buffer   195 to 318      no
=====================================================  ==============  ===========

The tree builder's trees below a gate in the band ran four levels deep to
reach registers 166 um down the channel, and the delay buffers that then
matched them to the latest branch raised every branch with it (307 buffers,
latest branch 404 to 481 ps). Leaf buffers that the stage places itself, with
every gate copied to the taps that hold its registers, cut the gate level to
one stage above the leaves. The latest branches are the lower taps of the
east strip, which holds 1,404 of the 6,142 registers of ``clk``; more spine
buffers there did not bring them earlier.

First whole flows (r14)
-----------------------

With three leaf buffers to a gate copy, the 1.2 GHz grade routed at +44.1 ps
of flow setup and +4.5 ps of hold, and with the hold margins raised to 14 and
13 ps at +48.1 and +14.6 ps (release 1.0's margins were 5 and 4 ps). The
clock report gave a mean insertion of 289.2 ps (344.3 in r12), a spread of
43.7 ps over the block, 16.8 to 39.1 ps by region, and a launch-late skew of
up to 64.9 ps between units.

The first whole sign-off of that layout stopped in power and IR drop::

    ERROR power  yosys exited with 1: final.v:85377: ERROR: Cannot add cell `\clock_free_0_3_0'
                 because a signal with the same name was already created

The stage named every new clock net after its driver, and a Verilog netlist
cannot hold both. The nets now carry the suffix ``_net`` (commit 7942a0f).

SRAM clock search (r15)
-----------------------

The search for each SRAM clock's tree net took about 6 of the tree stage's 7
minutes, since it timed every candidate. Trying only the twelve latest nets
before the target left the clocks 52 to 77 ps past their targets, and the
twelve nearest left them 2 to 24 ps past, with routed flow setup at +39.7 ps
against +48.1. Both were taken back (commit 3e4ab23). Every SRAM clock had
come from a spine net, within 6 ps of its target, so the search now takes the
nets of the root, the trunk and the spines alone, and is quick.

One leaf to a gate copy (r17)
-----------------------------

The grade ``dms``, built with the flow of r16 (runs/r16_sign_off.rst),
routed at only +25.5 ps. Its worst path runs inside the east strip, from
``u_window.s24_sites[6][0]`` to ``u_direction.s25_gradient_v[15]``, both under
one spine buffer, and the capture gate copy drove three leaves with 64 ps of
slew while the launch copy drove one with 17 ps::

    launch   clock_spine_7_0 143.0, 4 delay buffers, u_window gate copy 255.3, register 292.5 ps
    capture  clock_spine_7_0 122.3, 2 delay buffers, u_direction gate copy 205.0 (slew 63.6),
             register 247.5 ps, less 20.6 ps of pessimism removal

The balance rounds had matched the two branches by their mean arrival, and
the unequal gate loads left them 45 ps apart at the two registers after
routing and derates. With one leaf buffer to every gate copy the gates' loads
are alike:

==========================================  ============  ===========
flow setup after routing (ps)               three leaves  one leaf
==========================================  ============  ===========
grade ``dms``, 888.9 ps                     +26.2         +48.1
grade ``dms_1200``, 833.3 ps                +48.1         +55.1
==========================================  ============  ===========

The gate level grew from about 175 to about 370 cells, and the matched delay
from about 450 and 500 buffers to 1,635 (``dms_1200``) and 1,035 (``dms``). One leaf to a gate copy is the setting
of both grades from commit a331bb5.

SRAM clocks from the channel's spine (r18)
------------------------------------------

Run r18, the grade ``dms_1200`` from a clean checkout of commit a331bb5, took
the SRAM clocks from the root, trunk and spine nets alone. Some came from a
spine 80 um away (``u_fused_lines.u_pair0_even`` from the east strip's) and
up to 8 ps past their targets, and routed flow setup fell from r17's +55.1 to
+32.9 ps. The run was stopped before its sign-off. Since commit fd06165 an
SRAM takes a net of the spine of the channel that its pins face, the delay
buffers' nets included, and every SRAM clock of the grade lies within 4 ps
of its target::

    u_fused_lines.u_pair0_even.u_macro: 45 launch registers at 288.1 to 307.4 ps, target 238.1 ps,
        clock at 238.0 ps from clock_delay_net4306
    u_raw_lines.u_pair1_odd.u_macro: 46 launch registers at 288.3 to 305.3 ps, target 238.3 ps,
        clock at 241.9 ps from clock_delay_net4598

The SRAM clocks do not explain r18's loss, though: run r19, with the clocks
back within 4 ps of their targets, routed at +34.3 ps of flow setup, and the
release run r23 (with the buffers moved for IR drop) at +42.1 ps. Routed
setup moves by up to 22 ps between runs that change the tree a little, so a
single run's figure does not rank two trees closer than that.

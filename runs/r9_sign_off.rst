Seventh whole sign-off
======================

Run r9 is the layout that is handed off. It is run r8 (runs/r8_sign_off.rst)
at the frozen outline of 270.108 x 180.090 um: the ring reset change of r6,
the scan flop sizing and cloning in every unit of r7a, and the 30 ps setup
margin behind the tree. It was built from a clean checkout of commit e4c818d
in a folder beside the project's, so that the lock check could compare, with
``make flow-gds`` (147 s), then ``signoff run signoff/dms.toml --record``
(657 s) and ``make -k signoff-checks`` (109 s), which all passed.

Verdict excerpt (runs/r9_signoff_excerpt.txt)::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ============  ============  ============
figure                            r5            r9 base       r9
================================  ============  ============  ============
placed setup, detail (ps)         not kept      -17.3         +19.6
placed setup, CI's placement      -61.2         not run       +18.9
sign-off setup, func SS (ps)      +65.5         +52.8         +47.4
sign-off hold, func FF (ps)       +5.0          +8.5          +6.5
setup slack, shift SS (ps)        +415.8        not run       +691.8
clock skew (ps)                   50.1          not run       47.0
port skew (ps)                    32.5          not run       31.5
placed cells                      27,262        not run       29,274
SLVT share (%)                    9.23          not run       10.59
IR drop VDD / VSS (%)             1.52 / 1.97   not run       1.74 / 1.97
power on the workload (mW)        76.9          not run       77.1
stage spread (ps, extracted)      119.6         104.3         148.4
hold into the macros at FF (ps)   9.1           not run       11.5
================================  ============  ============  ============

The r9 base column is the same RTL and outline without the changes of r7a and
the 30 ps margin (commit 070c9ea with the outline fix), judged with
``--only slack,electrical,routing`` and its stage report read on the sign-off
command's SS parasitics; on those parasitics r9 gives 145.8 ps.

Placed timing now meets the plan's -44 ps with room, in both placements. The
routed setup is 5.4 ps below the base and 18.1 ps below r5. The worst routed
path is set by the clock, not by the placed paths that r7a improved: it again
crosses two units' gated branches, with the launch clock 49 ps later than the
capture clock::

    u_window.s24_sites[3][0] -> u_direction.s25_gradient_h[7]   +47.4 ps
    launch clock at the register  330 ps, capture clock 281 ps after the edge

The stage spread grew from 104.3 to 148.4 ps because the fastest stage got
faster, not because a stage got slower. The resampler's first stage starts at
``u_raw_lines.s9_rows``, 27 of whose 66 flops the placer now grows to SDFHx2,
so it fell to 637.5 ps, while the slowest stage, the motion table's
interpolation, is at 785.9 ps. The spread stays under the 222 ps that the
specification allows.

The cloning record (runs/cloning.rst) shows one effect worth noting: the two
copies of ``u_motion.s15_motion_shift[0]`` leave its paths with 43.9 and
49.6 ps at placement, against 96.8 ps before, since both copies sit beside
their loads at the end of a long input net. No routed worst path passes
through them.

The own checks passed on the same layout: stage report (spread 148.4 ps),
Vt mix (SLVT 10.59%), clock skew by region, hold into the macros at FF,
scan shift through all 16 chains (6,651 flops, chains of 408 and 409 flops
in ``clk`` and 519 in ``ring_clk``), the four-state reset run, and the
hand-off views with their checks.

What was not checked
--------------------

The deck ran on 107 of the die's 532 windows, drawn by the command's default
seed, so markers in the other windows are not counted. The SRAM timing and
power rest on the kit's typical-only views and are estimates.

Layout runs
===========

Each row is one run of the layout flow at a fixed thread count (8) and
placement seed (1). Slack is in ps in mode ``func``: setup at SS (0.63 V,
100 C) with 5% derates and 3% setup uncertainty, hold at FF for routed runs
(at SS with ideal clocks for placed ones). Placed runs use parasitics
estimated from placement, routed runs the sign-off command's extraction.
DRC counts the sign-off deck's markers in rules that stock blocks do not
break. Area is the die. A record of each run that decided something follows
the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Placed cells
     - Die um2
   * - p1 (N_GREEN 5)
     - 674a59c
     - detailed placement
     - -36.8
     - -60.8
     - -4.6
     - not routed
     - not routed
     - 19,871
     - 47,700
   * - p2 (N_GREEN 9)
     - 0a8cd41
     - detailed placement
     - -97.9
     - -496.2
     - -7.9
     - not routed
     - not routed
     - 22,978
     - 48,785
   * - p3 (N_GREEN 9, motion ranks rebalanced)
     - 958ba28
     - detailed placement
     - -5.7
     - -5.7
     - -7.8
     - not routed
     - not routed
     - 22,882
     - 48,644
   * - r1 (first full pass)
     - 8c76327
     - GDS, whole sign-off
     - +23.7
     - 0
     - +9.1
     - none short
     - 41,156
     - 29,112
     - 48,644
   * - r2 (reset bypass, line port)
     - bf64ea1
     - GDS, whole sign-off
     - +31.6
     - 0
     - +6.6
     - none short
     - 73
     - 29,293
     - 48,644
   * - r3 (clone before stitch, V1 keepouts)
     - 211a928
     - GDS, whole sign-off
     - +44.3
     - 0
     - +2.9
     - none short
     - 22
     - 28,431
     - 48,644
   * - r4 (cut-row EOL, M2 end-caps on rail vias)
     - 2b4e308
     - GDS, whole sign-off, SIGNOFF PASS
     - +59.3
     - 0
     - +4.6
     - none short
     - 0
     - 27,373
     - 48,644
   * - r5 (end-caps in the rail vias' enclosure)
     - 70a09ff
     - GDS, whole sign-off, SIGNOFF PASS
     - +65.5
     - 0
     - +5.0
     - none short
     - 0
     - 27,262
     - 48,644
   * - r6 (ring reset change, c2942b3 and 070c9ea)
     - 070c9ea
     - GDS, slack and electrical checks
     - +53.9
     - 0
     - +6.5
     - not kept
     - not run
     - not run
     - 48,653
   * - r7a (scan flop sizing, clone in every unit)
     - 070c9ea with the flow change of 523c1ea, margin 5 ps
     - GDS, slack and electrical checks
     - +32.7
     - 0
     - +7.0
     - not kept
     - not run
     - not run
     - 48,653
   * - r7b (tree with 30 ps of useful skew)
     - as r7a
     - GDS; the flow's stage figures equal r7a's, not judged further
     - as r7a
     - as r7a
     - as r7a
     - not kept
     - not run
     - not run
     - 48,653
   * - r7c (tree skew bound 15 ps)
     - as r7a
     - GDS, flow's own timing only
     - +18.0 (flow)
     - 0
     - +5.6 (flow)
     - not kept
     - not run
     - not run
     - 48,653
   * - r8 (setup margin 30 ps, widened die)
     - 523c1ea
     - GDS, whole sign-off, SIGNOFF FAIL
     - +56.5
     - 0
     - +6.9
     - none short
     - 0 (3 router cut shorts)
     - 28,299
     - 48,653
   * - r9 (frozen outline)
     - e4c818d
     - GDS, whole sign-off, SIGNOFF PASS
     - +47.4
     - 0
     - +6.5
     - none short
     - 0
     - 29,274
     - 48,644
   * - r10 (release candidate)
     - a07db3c
     - GDS from a clean checkout, make signoff, make handoff, --release: all PASS
     - +47.4
     - 0
     - +6.5
     - none short
     - 0
     - 29,274
     - 48,644
   * - r11 (release 1.0)
     - 0255c87
     - GDS from a clean checkout, make signoff, make handoff, --release: all PASS
     - +47.4
     - 0
     - +6.5
     - none short
     - 0
     - 29,274
     - 48,644
   * - r12 (dms_1200, release 1.0's tree)
     - c0f2617
     - GDS, --only parasitics,slack,clocks
     - +59.3
     - 0
     - +7.1
     - none short
     - not run
     - 28,705
     - 48,644
   * - r13 (tree stage trials)
     - c0f2617, trial scripts not kept
     - tree stage on r12's placement
     - not routed
     - not routed
     - not routed
     - not routed
     - not run
     - not kept
     - 48,644
   * - r14 (designed tree, dms_1200)
     - 7942a0f
     - GDS, whole sign-off stopped in power and IR
     - +48.1 (flow)
     - 0
     - +14.6 (flow)
     - none short
     - not run
     - 29,910
     - 48,644
   * - r15 (SRAM clock search trials)
     - 6f1acd6 and 9a42661
     - GDS, flow figures only
     - +39.7 (flow)
     - 0
     - +15.1 (flow)
     - none short
     - not run
     - 31,521
     - 48,644
   * - r16 (dms_1200, three leaves a gate)
     - 091a5fc
     - GDS, whole sign-off, SIGNOFF FAIL on 2 V1 cuts
     - +58.9
     - 0
     - +12.6
     - none short
     - 2 router cuts
     - not kept
     - 48,644
   * - r17 (one leaf a gate, both grades)
     - 16c1531 with CTS_GATE_MAX_LEAVES = 1
     - routing, flow figures only
     - +48.1 / +55.1 (flow)
     - 0
     - +9.3 / +11.0 (flow)
     - none short
     - not run
     - 31,584 / 31,778
     - 48,644
   * - r18 (dms_1200, SRAM clocks from spine nets)
     - a331bb5
     - routing, stopped
     - +32.9 (flow)
     - 0
     - +3.1 (flow)
     - none short
     - not run
     - 29,257
     - 48,644
   * - r19 (dms_1200)
     - fd06165
     - fill stage, placement check failed
     - +34.3 (flow)
     - 0
     - +11.3 (flow)
     - none short
     - not run
     - 31,795
     - 48,644
   * - r20 (dms)
     - fd06165
     - GDS, whole sign-off, SIGNOFF FAIL on IR drop
     - +66.7
     - 0
     - +14.7
     - none short
     - 0
     - 34,390
     - 48,644
   * - r21 (dms_1200)
     - ccf7942
     - stopped before its sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - 48,644
   * - r22 (dms, first release commit of 1.1)
     - 672d95a
     - GDS, whole sign-off, SIGNOFF FAIL on rtl random runs
     - +67.0
     - 0
     - +14.4
     - none short
     - 0
     - 34,152
     - 48,644
   * - r23 (dms_1200, first release commit of 1.1)
     - 672d95a
     - GDS, whole sign-off, SIGNOFF PASS
     - +55.0
     - 0
     - +14.3
     - none short
     - 0
     - 35,059
     - 48,644
   * - r24 (dms, with the pending row)
     - ecae313
     - whole sign-off, SIGNOFF OPEN on rtl random runs
     - +67.0
     - 0
     - +14.4
     - none short
     - 0
     - 34,152
     - 48,644
   * - r25 (both grades, cloning of registers with a reset only)
     - 9d8eb9f
     - GDS, RTL comparison only; slack is the flow's estimate
     - +48.1 / +50.2
     - 0
     - +14.5 / +14.6
     - none short
     - not run
     - not counted
     - 48,644
   * - r26 (both grades, ring clock's matched cell)
     - 92de1fd
     - GDS, sign-off of slack, clocks and electrical only
     - +59.7 / +50.2
     - 0
     - +14.6 / +14.2
     - none short
     - not run
     - 33,877 / 32,938
     - 48,644
   * - r27 (dms, release 1.1)
     - 7aa9874
     - GDS, whole sign-off, SIGNOFF PASS
     - +59.7
     - 0
     - +14.6
     - none short
     - 0
     - 33,877
     - 48,644
   * - r28 (dms_1200, release 1.1)
     - 7aa9874
     - GDS, whole sign-off, SIGNOFF PASS
     - +50.2
     - 0
     - +14.2
     - none short
     - 0
     - 32,938
     - 48,644
   * - trial A (dms, spares legalized only)
     - eccb6a9*
     - detailed placement
     - -273.3
     - -908.1
     - +3.7
     - not routed
     - not routed
     - 24,104
     - 48,644
   * - trial B (dms, spares before cloning)
     - eccb6a9*
     - detailed placement
     - +17.1
     - 0
     - +3.1
     - not routed
     - not routed
     - 23,749
     - 48,644
   * - trial C (dms, one placement round)
     - eccb6a9*
     - GDS
     - -282.2 placed, +54.5 routed
     - 0
     - +14.7
     - none short
     - not judged
     - 34,034
     - 48,644
   * - r29a (dms, spares, repair on the flow's extraction)
     - eccb6a9
     - GDS, whole sign-off, record fails
     - +84.3
     - 0
     - +7.9
     - none short
     - 0
     - 33,329
     - 48,644
   * - r29 (dms, spares)
     - 9b99f06
     - GDS, whole sign-off, record fails
     - +84.3
     - 0
     - +13.2
     - none short
     - 0
     - 34,534
     - 48,644
   * - r30 (dms_1200, spares)
     - 9b99f06
     - GDS, whole sign-off, record fails
     - +53.5
     - 0
     - +15.0
     - none short
     - 0
     - 37,128
     - 48,644
   * - r31 (dms, release 1.2)
     - 9040b92
     - GDS, whole sign-off, SIGNOFF PASS, --release PASS
     - +84.3
     - 0
     - +13.2
     - none short
     - 0
     - 34,534
     - 48,644
   * - r32 (dms_1200, release 1.2)
     - 9040b92
     - GDS, whole sign-off, SIGNOFF PASS, --release PASS
     - +53.5
     - 0
     - +15.0
     - none short
     - 0
     - 37,128
     - 48,644
   * - r33 (dms, scratch ECO on the base of r29 and r31)
     - f65e83f
     - metal-only ECO, sign-off --only
     - +84.3
     - 0
     - +13.2
     - none short
     - 0
     - 34,534
     - 48,644
   * - r34 (dms, scratch ECO with a spare flop)
     - 6b5bbe4
     - metal-only ECO, sign-off --only
     - +84.3
     - 0
     - +13.2
     - none short
     - 0
     - 34,534
     - 48,644
   * - r35 (dms, r34's change through a spare clock gate)
     - c9f72ef
     - metal-only ECO, sign-off --only
     - +84.3
     - 0
     - +13.2
     - none short
     - 0
     - 34,534
     - 48,644
   * - r36 (dms, saturation change, first complete list)
     - 19b3213
     - metal-only ECO, whole sign-off, FAIL electrical
     - +37.7
     - 0
     - +13.2
     - none short
     - 0
     - 34,534
     - 48,644
   * - r37 (dms_1200, saturation change, first complete list)
     - 19b3213
     - metal-only ECO, sign-off --only slack, FAIL
     - -2.2
     - -2.2
     - +10.9
     - none short
     - n/a
     - 37,128
     - 48,644
   * - r37b (dms_1200, drive from Liberty)
     - 19b3213*
     - metal-only ECO, flow timing only
     - -91.8 (flow)
     - -91.8 (flow)
     - +11.5 (flow)
     - none short
     - n/a
     - 37,128
     - 48,644
   * - r37c (both grades, slew buffers)
     - 19b3213*
     - metal-only ECO, flow timing only
     - +74.5 / -14.5 (flow)
     - 0 / -14.5 (flow)
     - +13.5 / +11.0 (flow)
     - none short
     - n/a
     - 34,534 / 37,128
     - 48,644
   * - r37d (dms_1200, latest leaf)
     - 19b3213*
     - metal-only ECO, flow timing only
     - -14.5 (flow)
     - -14.5 (flow)
     - +11.0 (flow)
     - none short
     - n/a
     - 37,128
     - 48,644
   * - r38 (dms, compares registered apart)
     - f8b1a6a
     - metal-only ECO, own checks
     - +53.4 (flow)
     - 0
     - +13.5 (flow)
     - none short
     - n/a
     - 34,534
     - 48,644
   * - r39 (dms_1200, compares registered apart)
     - f8b1a6a
     - metal-only ECO, whole sign-off, FAIL record only
     - +14.1
     - 0
     - +11.4
     - none short
     - 0
     - 37,128
     - 48,644
   * - r40 (dms, release 1.3, clean checkout)
     - 4f50b95
     - base and change to GDS, whole sign-offs, SIGNOFF PASS both, --release PASS
     - +62.9
     - 0
     - +12.5
     - none short
     - 0
     - 34,534
     - 48,644
   * - r41 (dms_1200, release 1.3, clean checkout)
     - 4f50b95
     - base and change to GDS, whole sign-offs, SIGNOFF PASS both, --release PASS
     - +14.1
     - 0
     - +11.4
     - none short
     - 0
     - 37,128
     - 48,644
   * - r42 (dms, revision B, release 1.2's tree)
     - 664807d
     - GDS, whole sign-off, SIGNOFF PASS, own checks pass
     - +65.4
     - 0
     - +14.4
     - none short
     - 0
     - 35,216
     - 48,644
   * - r43 (dms_1200, revision B, release 1.2's tree)
     - 664807d
     - GDS, whole sign-off, SIGNOFF PASS, own checks pass
     - +53.1
     - 0
     - +14.1
     - none short
     - 0
     - 33,774
     - 48,644
   * - r44* (dms, ICGx8DC in the wide regions)
     - 6cd76b6
     - routed and repaired, clock report
     - +34.3
     - 0
     - +14.4
     - none short
     - not run
     - 37,660
     - 48,644
   * - r45* (dms, ICGx5, spine buffers a tap)
     - 6cd76b6
     - routed and repaired, clock report
     - +46.8
     - 0
     - +14.3
     - none short
     - not run
     - 31,817
     - 48,644
   * - r46* (dms, trunks at their spine buffers)
     - 6cd76b6
     - routed and repaired, clock report
     - +54.1
     - 0
     - +14.8
     - none short
     - not run
     - 31,625
     - 48,644
   * - r47* (dms, spine match on the global routes)
     - 6cd76b6
     - routed and repaired, clock report
     - +53.4
     - 0
     - +15.3
     - none short
     - not run
     - 30,916
     - 48,644
   * - r48* (dms and dms_1200, east trunk apart)
     - 6cd76b6
     - routed and repaired, clock report
     - +72.3 / +49.0
     - 0
     - +14.8 / +14.9
     - none short
     - not run
     - 30,566 / 31,120
     - 48,644
   * - r49* (dms, finer delay steps)
     - 6cd76b6
     - routed and repaired, clock report
     - +48.6
     - 0
     - +14.4
     - none short
     - not run
     - 31,369
     - 48,644
   * - r50 (dms, clean checkout)
     - ec99a20
     - GDS, whole sign-off, SIGNOFF PASS, own scan check failed (no ICGx5 model)
     - +80.8
     - 0
     - +12.9
     - none short
     - 0
     - 30,860
     - 48,644
   * - r51 (dms_1200, clean checkout)
     - ec99a20
     - GDS, whole sign-off, SIGNOFF PASS, own scan check failed (no ICGx5 model)
     - +59.9
     - 0
     - +14.7
     - none short
     - 0
     - 31,446
     - 48,644
   * - r52 (dms, release 2.0, clean checkout)
     - 1e3f13c
     - GDS, whole sign-off, SIGNOFF PASS, own checks pass, --release PASS
     - +80.8
     - 0
     - +12.9
     - none short
     - 0
     - 30,860
     - 48,644
   * - r53 (dms_1200, release 2.0, clean checkout)
     - 1e3f13c
     - GDS, whole sign-off, SIGNOFF PASS, own checks pass, --release PASS
     - +59.9
     - 0
     - +14.7
     - none short
     - 0
     - 31,446
     - 48,644
   * - r54* (dms, scratch buffer and delay cell on r52)
     - 6028ca9
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +80.8
     - 0
     - +12.9
     - none short
     - 0
     - 30,860
     - 48,644
   * - r55* (dms, spare flop within reach)
     - 6028ca9
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +80.7
     - 0
     - +12.9
     - none short
     - 0
     - 30,860
     - 48,644
   * - r56* (dms, two flops through the spare gate)
     - 6028ca9
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +80.7
     - 0
     - +12.9
     - none short
     - 0
     - 30,860
     - 48,644
   * - r57* (dms, spare flop launching into an SRAM)
     - 6028ca9
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +80.8
     - 0
     - +11.4
     - none short
     - 0
     - 30,860
     - 48,644
   * - r58* (dms and dms_1200, use case and idle power of r52 and r53)
     - 73d618d
     - power runs of the released layouts, gating check fails as expected
     - +80.8 / +59.9
     - 0
     - +12.9 / +14.7
     - none short
     - 0
     - 30,860 / 31,446
     - 48,644
   * - r59* (dms, SRAM gates on the root net)
     - e03d380
     - GDS; root net routed as a leaf net on M2 to M4
     - +55.5 (flow)
     - 0
     - +15.0 (flow)
     - none short
     - not run
     - 31,118
     - 48,644
   * - r60* (dms, SRAM gates behind a feed buffer)
     - ccb62d2
     - GDS, whole sign-off, SIGNOFF PASS (29)
     - +67.3
     - 0
     - +14.5
     - none short
     - 0
     - 30,660
     - 48,644
   * - r61* (dms, recovery on r52, hold judged in the stage)
     - 73d618d
     - recovery stage, its check fails on hold
     - +48.6 (stage)
     - 0
     - -0.2 (stage)
     - none short
     - not run
     - not kept
     - 48,644
   * - r62* (dms, recovery on r52, changed nets on M2 to M5)
     - 73d618d
     - recovery stage, stopped
     - +1.4 (stage)
     - 0
     - -1.7 (stage)
     - none short
     - not run
     - not kept
     - 48,644
   * - r63* (dms, recovery, holds left to the repair)
     - working copy before fe8e5da
     - GDS
     - +19.3 (flow)
     - 0
     - +15.2 (flow)
     - none short
     - not run
     - 29,973
     - 48,644
   * - r64* (dms, recovery keeps the fanin of padded ends)
     - working copy before fe8e5da
     - GDS
     - +31.7 (flow)
     - 0
     - +14.3 (flow)
     - none short
     - not run
     - 30,667
     - 48,644
   * - r65* (dms_1200, as r64)
     - working copy before fe8e5da
     - GDS, whole sign-off, SIGNOFF FAIL (electrical, record)
     - +44.0
     - 0
     - +15.1
     - none short
     - 0
     - 31,150
     - 48,644
   * - r66* (dms, band + 20 ps, ICGx3 and ICGx4)
     - working copy before fe8e5da
     - GDS
     - +44.5 (flow)
     - 0
     - +15.0 (flow)
     - none short
     - not run
     - 30,740
     - 48,644
   * - r67* (dms and dms_1200, untimed cells kept)
     - fe8e5da
     - GDS, --only electrical,slack: dms PASS, dms_1200 FAIL (electrical)
     - +62.6 / +58.9
     - 0
     - +15.1 / +14.9
     - none short
     - not run
     - 30,578 / 31,284
     - 48,644
   * - r68 (dms, release 3.0, clean checkout)
     - 2f94031, checks and --release at 9221f40
     - GDS, whole sign-off, SIGNOFF PASS, own checks pass (scan shift at 9221f40) but the power runs, not ended (build folder lost), --release PASS
     - +54.6
     - 0
     - +14.8
     - none short
     - 0
     - 30,903
     - 48,644
   * - r69 (dms_1200, release 3.0, clean checkout)
     - 2f94031, checks and --release at 9221f40
     - GDS, whole sign-off, SIGNOFF PASS, own checks pass but the power runs (scan shift at 9221f40), --release not ended (machine shut down, build folder lost)
     - +58.9
     - 0
     - +14.9
     - none short
     - 0
     - 31,614
     - 48,644
   * - r70* (dms, scratch buffer and delay cell on r68)
     - 551a9e0 lists, 03c0e15 checksums
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +54.6
     - 0
     - +14.8
     - none short
     - 0
     - 30,903
     - 48,644
   * - r71* (dms, spare flop on a recovered rank)
     - 551a9e0 lists, 03c0e15 checksums
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +54.6
     - 0
     - +14.8
     - none short
     - 0
     - 30,903
     - 48,644
   * - r72* (dms, two flops through the spare gate)
     - 551a9e0 lists, 03c0e15 checksums
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +55.3
     - 0
     - +14.8
     - none short
     - 0
     - 30,903
     - 48,644
   * - r73a* (dms, spare flop launching into a gated SRAM, first try on r74's build)
     - 551a9e0 lists, 71b25ed stage
     - metal-only ECO, 10 of 12 sign-off checks pass (--only); equiv fails on ``we_in`` of the copy's SRAM, clocks on the copy's clock slew (61.9 ps)
     - +54.6
     - 0
     - +14.1
     - none short
     - 0
     - 30,903
     - 48,644
   * - r73* (dms, the same with the copy on its original's gate family)
     - 551a9e0 lists, 2fc076b stage
     - metal-only ECO, 12 sign-off checks pass (--only), own checks pass
     - +54.6
     - 0
     - +12.2
     - none short
     - 0
     - 30,903
     - 48,644
   * - r74 (dms, release 3.0 build, clean checkout)
     - 9221f40
     - GDS, whole sign-off, SIGNOFF PASS, every own check and the power runs pass, --release PASS
     - +54.6
     - 0
     - +14.8
     - none short
     - 0
     - 30,903
     - 48,644
   * - r75 (dms_1200, release 3.0 build, clean checkout)
     - 9221f40
     - GDS, whole sign-off, SIGNOFF PASS, every own check and the power runs pass, --release PASS
     - +58.9
     - 0
     - +14.9
     - none short
     - 0
     - 31,614
     - 48,644
   * - r77 (dms, release 2.0 rebuilt, DEF equal to r52's)
     - 1e3f13c
     - GDS, sign-off --only timing, SIGNOFF PARTIAL, 8 checks pass
     - +80.8
     - 0
     - +12.9
     - not read
     - not run
     - as r52 (same DEF)
     - 48,644
   * - w1 (dms_w, every column faces west)
     - 3e29e6a
     - detailed placement, global route
     - +8.8
     - 0
     - +4.0
     - 3 edges at global route of the placement
     - not routed
     - 29,725
     - 43,534
   * - w2 (dms_w, fused columns face east)
     - 4f37911
     - detailed placement, global route
     - +15.2
     - 0
     - +4.5
     - 18 edges at global route of the placement
     - not routed
     - 29,193
     - 43,534
   * - w3 (dms_w, fused columns paired across ch4)
     - fed2f87
     - detailed placement, global route
     - +16.0
     - 0
     - +4.4
     - 15 edges at global route of the placement
     - not routed
     - 29,039
     - 43,534
   * - w4 (dms_w, as w3 with word registers held at the pins, taken back)
     - a38f188
     - detailed placement, global route
     - -140.0
     - -2,580.7
     - +5.0
     - 10 edges at global route of the placement
     - not routed
     - 29,480
     - 43,534
   * - r78* (dms, recovery stage traced on r74's routed base)
     - f34d40f and runs/r78_recover_trace.patch
     - recovery stage to the end of its Vt pass at 4 threads; 16 pins left, pass taken back as released
     - +53.4 (stage)
     - 0
     - -31.0 (stage)
     - not rerouted
     - not run
     - not kept
     - 48,644
   * - r78a* (dms, as r78, round 4 of the check on the side cones)
     - f34d40f and runs/r78_recover_trace.patch
     - recovery stage and its check (passes), fill and routed repair at 4 threads
     - +40.5 (flow)
     - 0
     - +15.2 (flow)
     - not read
     - not run
     - 30,558
     - 48,644
   * - r78b* (dms, as r78, setup tolerance of 0.5 ps in the check)
     - f34d40f and runs/r78_recover_trace.patch
     - recovery stage and its check (passes), fill and routed repair at 4 threads
     - +39.1 (flow)
     - 0
     - +15.0 (flow)
     - not read
     - not run
     - 30,555
     - 48,644
   * - r76a* (dms_1200, spare flop's first try, a scan link's hold cell taken)
     - f34d40f with the first flop list of its record
     - metal-only ECO, 12 sign-off checks pass (--only), own scan shift check fails on chain 4
     - +53.2
     - 0
     - +14.9
     - none short
     - 0
     - 31,614
     - 48,644
   * - r76* (dms_1200, the four scratch changes on r75: buffer and delay cell, spare flop, two flops through the spare gate, spare flop into an SRAM)
     - f34d40f with the lists and selection of its record
     - metal-only ECO, 12 sign-off checks pass (--only) and own checks pass in each
     - +58.9 / +58.9 / +5.3 / +58.9
     - 0
     - +14.9 / +14.9 / +15.1 / +14.9
     - none short
     - 0
     - 31,614
     - 48,644
   * - w5 (dms_w, trunks grouped by data flow as in dms, to global route)
     - a2c88da with the trunk groups of its message
     - tree, timing repair, global route
     - +57.6 (flow)
     - 0
     - +7.7 (flow)
     - none short
     - not routed
     - 37,310
     - 43,534
   * - r80 (dms_w, first full pass)
     - a2c88da
     - GDS, whole sign-off, SIGNOFF FAIL on electrical, routing and record; own checks pass
     - +50.9
     - 0
     - +13.4
     - none short
     - 0
     - 41,795
     - 43,534
   * - r81a (dms_w, root split, north row one M4 pitch up, stopped)
     - 355c92b with FP_ROW_GAP = 0.048
     - detailed routing, 5 router markers
     - +66.3 (flow)
     - 0
     - -4.7 (flow, before the routed repair)
     - none short
     - not run
     - 33,681 (flow)
     - 43,534
   * - r81 (dms_w, root split, north row two M4 pitches up)
     - 3e36b99
     - GDS, partial sign-off, every check run passes but the drop (VSS 3.35%)
     - +63.4
     - 0
     - +14.6
     - none short
     - 0
     - 37,649 (flow)
     - 43,534
   * - r82a (dms_w, two strap pairs in the east strip, stopped)
     - 3e36b99 with PDN_STRAP_PITCH = 8.0 for dms_w
     - recovery stage, its check fails (40 pins fall under the band, worst 40.7 ps)
     - +71.5 (flow, routed)
     - 0
     - -3.9 (flow, before the routed repair)
     - none short
     - 0 router markers
     - 33,682 (flow)
     - 43,534
   * - r82 (dms_w, as r82a, 30 ps of recovery margin for the reroute)
     - 3e36b99 with the dms_w settings of 5ff0445
     - GDS, partial sign-off, every check run passes but the drop (VSS 3.34%)
     - +73.4
     - 0
     - +14.6
     - none short
     - 0
     - 37,630 (flow)
     - 43,534
   * - r83 (dms_w, frozen RTL, two strap pairs in ch3 too)
     - 9bf0803
     - GDS, partial sign-off, every check run passes; own checks pass
     - +67.4
     - 0
     - +14.4
     - none short
     - 0
     - 38,514
     - 43,534
   * - r84 (dms_w, frozen RTL, clean clone)
     - f6cce8a
     - GDS, whole sign-off, SIGNOFF FAIL on the record alone (28 passed); own checks pass
     - +73.2
     - 0
     - +14.5
     - none short
     - 0
     - 38,423
     - 43,534
   * - r85 (dms_w, frozen RTL, the clone of r84 at 05196f1, DEF equal to r83's)
     - 05196f1
     - GDS, whole sign-off with --record, SIGNOFF PASS (28 checks)
     - +67.4
     - 0
     - +14.4
     - none short
     - 0
     - 38,514
     - 43,534
   * - r86 (dms, release 3.0's DEF rebuilt after the declaration fix, clean clone)
     - df4f2f9
     - GDS, whole sign-off with --record, SIGNOFF PASS (28 checks), every own check and the power runs pass
     - +54.6
     - 0
     - +14.8
     - none short
     - 0
     - 30,903
     - 48,644
   * - r87 (dms_1200, release 3.0's DEF rebuilt after the declaration fix, clean clone)
     - df4f2f9
     - GDS, whole sign-off with --record, SIGNOFF PASS (28 checks), every own check and the power runs pass
     - +58.9
     - 0
     - +15.1
     - none short
     - 0
     - 31,614
     - 48,644
   * - r88 (dms_w, r85's DEF rebuilt, clone of r86)
     - df4f2f9
     - GDS and hand-off SPEF, stage report and reset edge check only
     - (r85) +67.4
     - 0
     - (r85) +14.4
     - none short
     - (r85) 0
     - 38,514
     - 43,534

Records
-------

* p1_p2_first_placement.rst: the first placements, the cell count by unit
  and the choice of N_GREEN.
* p3_motion_ranks.rst: the motion detector's ranks rebalanced, which brought
  placed timing within 5% of the period.
* r1_first_full_pass.rst: the first layout to GDS and its whole sign-off.
* r2_sign_off.rst: the second whole sign-off, with the reset bypass fixed.
* r3_sign_off.rst: the third whole sign-off, SIGNOFF OPEN on one DRC rule.
* r4_sign_off.rst: the fourth whole sign-off, SIGNOFF PASS, with the cause
  and fix of the last DRC rule, and the floorplan check that then failed.
* r5_sign_off.rst: the fifth whole sign-off, SIGNOFF PASS, the layout handed
  off before the closure changes.
* r6_ring_reset_crossing.rst: the layout after the ring reset change, with
  the unconstrained synchronizer of its first attempt.
* r7_placed_timing.rst: placed timing taken to its cause, scan flop sizing
  and cloning in every unit, and two trials on the clock tree.
* r8_sign_off.rst: the sixth whole sign-off, SIGNOFF FAIL on a die one site
  wider than the frozen outline, and its fix.
* r9_sign_off.rst: the seventh whole sign-off, SIGNOFF PASS, the layout that
  is handed off.
* r10_r11_release.rst: the release runs from clean checkouts, with their
  times, and the build fault that r10 showed.
* r12_grade_base_tree.rst: the 1.2 GHz grade on release 1.0's tree, the
  figures that the designed clock is measured against.
* r13_r18_clock_structure.rst: the designed clock structure, from the tree
  stage trials to one leaf buffer a gate copy and the SRAM clocks from the
  channel's spine.
* r16_sign_off.rst: the first whole sign-off of the 1.2 GHz grade, SIGNOFF
  FAIL on two router cuts, and the mending step that followed.
* r19_r24_release.rst: the failed runs before release 1.1 and the runs of
  both grades at its first release commit, r22 and r23.
* r25_r28_release.rst: the cause of r22's failure and the cloning rule that
  mends it (r25), the ring clock's matched cell (r26), and the release runs
  of both grades, r27 and r28.
* r29_r34_spares.rst: the spare groups (trials A to C), the extraction that
  the routed repair now times on (r29a), the base layers of release 1.2 (r29,
  r30), their release builds (r31, r32) and the scratch ECOs (r33, and r34
  and r35 with a spare flop, at a leaf and through a spare clock gate). Trials
  marked with an asterisk ran on working copies of that commit with the
  stage as the record describes.
* r36_r41_saturation_rows.rst: release 1.3's change on metal only, its
  mapping onto the spares, the runs that missed timing or the slew limit
  (r36, r37, r37b to r37d), the compares registered apart (r38, r39) and the
  release builds of both grades (r40, r41). Runs marked with an asterisk ran
  on working copies of that commit with the script as the record describes.
  The sign-off output is in r40_signoff_excerpt.txt and
  r41_signoff_excerpt.txt.
* r44_r49_clock_attempts.rst: revision B's clock with one stage fewer, six
  layouts on ``dms`` (r48 also on ``dms_1200``) against release 1.2's tree on
  revision B's RTL (r42, r43), and what limits the clock aims. Runs marked
  with an asterisk ran in a working copy of commit 6cd76b6 with the flow that
  the record describes; r46_clock_tree.patch holds the flow of r45 and r46.
* r50_r53_release.rst: the release builds of revision B (release 2.0), the
  first pair (r50, r51) whose scan shift check lacked a model of the new
  gate master, and the release runs r52 and r53, with the figures against
  release 1.3. The sign-off output is in r52_signoff_excerpt.txt,
  r53_signoff_excerpt.txt, r52_release_excerpt.txt and
  r53_release_excerpt.txt.
* r54_r57_eco_revision_b.rst: the metal-only ECO stage on revision B's
  ``dms`` base (r52), four scratch changes with their clock arrivals and
  checks. Runs marked with an asterisk ran from the project folder on the
  release base, with the stage and lists of commit 6028ca9.
* r58_power_baseline.rst: the power of the use case (4K120 with its blanking)
  and of an idle block on release 2.0's layouts r52 and r53, the macro clock
  edge check that fails on them, its trial on a copy with gated macro clocks,
  and the workload against the sign-off's power.
* r59_r67_revision_c.rst: revision C's SRAM clock gates (the root net routed as
  a leaf net, then the feed buffer), the recovery stage's runs and rules (hold
  left to the routed repair, the fanin of padded ends kept, the margin of 20
  ps, untimed cells kept, the scan enable's slews after the tree) and the
  three attempts at the workload aim. Runs marked with an asterisk ran in
  working copies beside the project folder.
* r68_r69_release.rst: the release builds of revision C (release 3.0), the
  scan shift check and the power runs run again at 9221f40, the figures
  against release 2.0, the worst paths and pairs, the SRAM gates' leads, the
  recovery record and the use case and idle power. The sign-off output is in
  r68_signoff_excerpt.txt, r69_signoff_excerpt.txt, r68_release_excerpt.txt
  and r69_release_excerpt.txt.
* r70_r73_eco_revision_c.rst: the ECO stage on revision C's ``dms`` base
  (r68), four scratch changes, the flop changes on ranks that the recovery
  stage touched nearest its guard band, and r73's first try.
* r74_r75_release.rst: both grades of release 3.0 built again from one
  commit, 9221f40, with the power of the use case and idle. The sign-off
  output is in r74_signoff_excerpt.txt, r75_signoff_excerpt.txt,
  r74_release_excerpt.txt and r75_release_excerpt.txt.
* w1_w4_first_placement.rst: the first placements of the wide-word derivative
  ``dms_w``, its cell area against the plan, the outline and the grid's ring,
  the column pairings judged on the global route's congestion maps and bus
  lengths, and the bus strips that were taken back.
* r80_first_full_pass.rst: runs r80 to r85, the first full pass of the wide-word derivative
  ``dms_w``, its clock structure without a band (w5 against r80), the whole
  sign-off of r80 by class, the own checks that were made to read the
  two-row plan, the split root and the row gap (r81a, r81), the east strip's
  second strap pair and the recovery margin (r82a, r82), ch3's second pair
  on the frozen RTL (r83), whose partial sign-off passes, the whole
  sign-offs of the frozen RTL (r84, and r85 with SIGNOFF PASS), and both
  release grades built again byte for byte. The sign-off output is in
  r80_signoff_excerpt.txt, r84_signoff_excerpt.txt and
  r85_signoff_excerpt.txt, and the layout of r80 in r80_layout.png.
* r86_r88_declarations.rst: runs r86 to r88, both grades and the derivative
  rebuilt after the declaration order fix of the line-buffer units, with
  DEFs byte for byte the released ones, the stage report with the exposure
  multiply's ranks s12 and s14, and the reset edge check. The sign-off
  output is in r86_signoff_excerpt.txt and r87_signoff_excerpt.txt.
* r80_power.rst: the use case and idle power of r80 against r74 on the
  same windows, the gating check and its tied-open copy, and the workload
  against the sign-off's power.
* dms_w_rtl_freeze.rst: the derivative's RTL freeze at 05a9347 and its
  outline, with the netlist's area by the plan's measure against the 53% of
  the requirements.
* y1_clock_causes.rst: run r77, release 2.0's ``dms`` built again with r52's
  DEF, and the setup of ``dms`` from release 2.0 to 3.0 by clock stage: the
  worst paths of r77 and r74 with every clock buffer and gate, what-ifs of
  the gate masters on the same wires, and the setup that each change traded
  for power. It times the register pairs of y1_paths.txt and the gate
  masters of y1_gates_icgx5.txt, y1_gates_icgx3_icgx4.txt and
  y1_gates_icgx2_icgx3.txt.
* y2_vss_drop.rst: the cause of ``dms_1200``'s static VSS drop in release 3.0
  (r75), two clock buffers of the east strip on one rail, with a trial on a
  copy of r75's layout and the picture y2_vss_map.png.
* y3_vt_pass.rst: runs r78 to r78b, the recovery stage of ``dms`` traced on
  r74's routed base, the 16 pins that took its Vt pass back (slews through side
  inputs that no round of its check reaches), and the check with the side
  cones (r78a) or a setup tolerance (r78b). Runs marked with an asterisk ran in
  a clone beside the project folder with r78_recover_trace.patch applied.
* y5_flow_against_signoff.rst: the flow's final timing of r74's layout
  against the sign-off's, one factor at a time (timer, parasitics, corners,
  libraries, session settings), and the parasitics that the recovery and ECO
  stages judge on. Its endpoints are those of y5_endpoints.txt.
* r76_eco_dms_1200.rst: the ECO stage on revision C's ``dms_1200`` base
  (r75), four scratch changes chosen on its recovery record, the flop
  change's first try (r76a), which took a scan link's hold cell, and the gate
  change whose copies are clocked ahead of their rank. Runs marked with an
  asterisk ran in a clone beside the project folder on a copy of r75's build
  folder. The sign-off output is in r76_signoff_excerpt.txt.
* base_checksums.tsv: the SHA-256 of each grade's final DEF, which the ECO
  stage checks (release 3.0's since commit 03c0e15; release 2.0's and 1.2's
  stand in the history of the file).
* cloning.rst, stage_report.txt and spare_report.txt: written by ``make
  clone-record``, ``make check-stages`` and ``make check-spares`` with
  ``RECORD=1`` on run r68 (grade ``dms``).
* dms_1200/cloning.rst, dms_1200/stage_report.txt and
  dms_1200/spare_report.txt: the same for run r69.

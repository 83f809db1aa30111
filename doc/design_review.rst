Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it (R1 to R10). A second reading of the plan
on the same terms added R11 to R13 while the design was built, and each was
then tested on the RTL. A third reading, of the change after the freeze that
keeps a ring reset from loading a mix of values into the staging registers
(the holding registers are no longer cleared, and the core reads their full
mark through a synchronizer of its own), added R14. The plan of the 1.2 GHz
speed grade and its clock structure was read on the same terms and added S1
to S3, and the findings on release 1.0 as handed off are V1 to V6. The
findings on release 1.1 as handed off are E1 to E3, and the plan of the
ECO-ready base layers of release 1.2 was read on the same terms and added T1
to T5. The plan of the metal-only saturation change of release 1.3 was read
against the specification, the RTL of the resampler and motion detector, the
ECO stage and the spare report, and added U1 to U3. G1 and G2 are the
findings on the ECO stage of release 1.2 as handed off, for a change of
function. The plan of revision B, whose core clock has one stage fewer below
the gates, was read on the same terms and added B1 to B5, and W1 and W2 are
the findings on the workload and the spare use of release 1.3 as handed off
(Revision B). Each
finding below gives the failing case, its
severity, the fix that the specification now carries, and the testbench run
or layout run that covers it. Runs are the testbench's
``+test`` names (doc/verification.rst) and the layout records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the sideband delayed by the latency and the data four rows
       behind, out_sof at the start of frame N+1 marked row H-4 of frame N,
       and a frame's last four rows were lost when the next frame was
       narrower or never came.
     - Serious
     - The sideband travels in the row tags with the data. Row ``y`` leaves
       during the fourth line after it, rows leaving during shorter or longer
       lines are cut or padded, and the last four rows wait for more lines.
     - ``gaps``, ``frames``, ``stop``, ``width_change``
   * - R2
     - Exposure ratio 8.0 in frame N and 4.0 in frame N+1 with back-to-back
       lines: frame N's last pixels, still in the pipe, were blended with
       4.0.
     - Serious
     - Every row carries its frame's bank tag, and every stage reads the bank
       of its own sample.
     - ``frames`` (settings change on every frame, no idle cycles)
   * - R3
     - Lines of 8 sites with one idle cycle between them made the even macro
       read column 0 in the cycle of its write of column 6.
     - Serious
     - Reads win and the write waits one cycle in its register. At most one
       write waits per macro.
     - ``gaps`` (idle gaps of 0 to 3 cycles)
   * - R4
     - With chip enable low in idle cycles, the writes of a line's last
       columns after its EOL were dropped.
     - Serious
     - Chip enable follows each macro's own reads and writes, including the
       writes after a line's end.
     - ``gaps``, ``workload``
   * - R5
     - An update during a long core reset opened a request that was never
       acknowledged, and a second update copied a mix of two ring values.
     - Serious
     - ``ring_update`` loads a pending rank, which moves into the holding
       registers only while no transfer is open. The newest update wins.
     - ``ring`` (two updates during a core reset, an update while a transfer
       is open)
   * - R6
     - At 270 x 180 um the channels between the macros ran at 91 to 138%
       density.
     - Serious
     - Utilization is counted over the core less the macros grown by a 2 um
       halo, and the north band is a logic region.
     - First placement run in runs/ (density per channel and band)
   * - R7
     - An SOF three cycles after a core reset copied staging registers still
       at their reset values.
     - Minor
     - The pixel port accepts from the 128th cycle after a core reset,
       beyond the worst transfer time.
     - ``core_reset`` (SOF at the first accepted cycle and one cycle before)
   * - R8
     - A one-row frame followed by another reloaded the settings before its
       row reached the resampler.
     - Minor
     - Frames hold at least 8 rows. An SOF is ignored while the open frame
       has fewer.
     - ``errors`` (a frame of fewer than 8 rows), ``gaps`` (8-row frames)
   * - R9
     - About 10,000 tap cells in the row segments between macros would have
       pushed N_GREEN to 3 for no functional reason.
     - Minor
     - The size count is the sign-off command's placed_cells, without fill,
       decap or tap cells.
     - First placement run in runs/ (placed cells and taps reported apart)
   * - R10
     - The SRAM clock's 50 ps lead shrinks to about 28 ps at FF, so an SLVT
       launch flop leaves no hold margin at the macro inputs.
     - Minor
     - The 520 launch registers stay LVT or slower, and hold into the macros
       is checked at FF from the first routed run.
     - Own macro hold check on every routed run (``make signoff``)
   * - R11
     - A core reset meets an open transfer, with request and acknowledge high
       and a newer update waiting. Back from reset, the core sees the old
       acknowledge still high and loads staging while the ring moves the
       waiting update into the holding registers, so the first frame gets a
       mix of two settings. Waiting for the acknowledge to fall instead takes
       two transfers, about 74 to 115 core cycles, which an accept delay of 64
       does not cover.
     - Serious
     - The acknowledge synchronizer resets high and the core requests only
       after it reads low. The pixel port accepts from ``E0 + 128``, beyond
       both transfers. The first accepted frame runs with the newest update
       from before the reset.
     - ``reset_sweep`` (core resets of 1 to 40 cycles at every phase of two
       transfers, SOF at ``E0 + 128``), and the transfer assertion
       ``request_rise`` in every run, which fails a core that does not wait
       for the acknowledge (doc/verification.rst, Checks seen to fail).
   * - R12
     - Lines of 4,096 sites followed at once by lines of 2,048: the old
       frame's last four rows are cut at column 2,047, and with ``out_eol``
       taken from the site's own input EOL they leave without one, so the
       port shows 8,192 pixels as one line.
     - Serious
     - ``out_eol`` is raised on the last pixel sent of every row, which is
       the last column of the shorter line for a cut row.
     - ``workload`` (four lines of 2,048 after the 4,096-wide frame),
       ``width_change``, the testbench's row-end check in every run
   * - R13
     - With one request and acknowledge pair, a ring reset clears the
       holding registers while the core's request is open. The acknowledge
       that follows the reset copies the cleared values into staging, and
       the next frame changes although a ring reset must leave the core's
       settings in place.
     - Serious
     - The holding registers carry a filled flag, cleared by a ring reset and
       set when an update moves in, and the core loads staging only from
       filled registers. An interrupted transfer completes without a load.
     - ``ring_reset`` (ring resets one, two and three edges after an update,
       with the core's request open)
   * - R14
     - The interface said that a ring reset at one of the first three ring
       edges after an update always loses it. Update A at edge U-2 moves into
       the holding registers at U-1 and the core requests it. Update B at U
       moves at U+1, before the ring sees that request, and the acknowledge
       rises at U+2, so the core loads B. A ring reset at U+3 then leaves B
       applied, against the text and against the case generator, which
       expected the old settings. The review also found the crossing's
       written reason untrue while a request is on its way, a ring reset that
       can still move a pending update at its own edge, and the new
       synchronizer without a constraint.
     - Serious
     - Only a ring reset at the first two edges after an update always loses
       it, and the model cancels only those. The crossing's reason and the
       constraints state the invariant exactly: the holding registers change
       only with the acknowledge low since the edge before, and the core
       loads them at the first edge that sees the synchronized acknowledge
       and full mark. The full mark's synchronizer has the same bound as the
       other handshake synchronizers.
     - ``ring_reset`` (ring resets one to three and five to seven edges after
       an update) with the ``holding_still`` assertion, which fails the RTL
       before the change at the five-, six- and seven-edge resets; the
       crossings check of the sign-off command. No run places a second,
       different update one edge behind the first, so the failing case itself
       is not simulated (the generator's ring operations cannot shift between
       two updates that close).
   * - S1
     - The plan's clock aims allowed 15 ps either side of the mean per gated
       branch. The r9 path's 49 ps between launch and capture clocks is about
       20 ps of real skew and 30 ps of the 5% derate below the common point,
       so branches within those aims, with about 22 ps of derate at 250 ps of
       insertion, still leave the path at about -9.5 ps at 833.3 ps.
     - Serious
     - The aim is the launch-late skew that setup timing reports, derates and
       pessimism removal included, on paths between units that exchange
       data, at most 25 ps, with a mean insertion of at most 250 ps and a
       spread of at most 25 ps inside a region. The clock is a designed
       structure with every register at the same depth and units of one tap
       under one spine buffer. The clock report gives these figures for each
       grade. They are not met (mean insertion 282.1 and 311.6 ps, up to 44.8
       ps of spread in a region, 49.7 and 57.8 ps of launch-late skew between
       units, in runs r27 and r28), so the grades' margin comes from Vt, size
       and placement, as the plan allows.
     - r12 (the grade on release 1.0's tree), r13 to r18, and the clock
       reports of r22, r23, r27 and r28
   * - S2
     - An SRAM clock set 50 ps ahead of the mean of its launch registers,
       with those registers behind different gates 15 ps from the mean, is 35
       ps ahead of the earliest at SS and about 20 ps at FF, so an LVT launch
       register misses the macro's 50 ps hold by about 8 ps.
     - Serious
     - Each SRAM clock is set 50 ps ahead of the earliest of its launch
       registers at SS. A macro's launch registers share the unit's gate,
       except two ungated registers of each macro that the RTL keeps apart;
       leaf buffers are formed by place, so they are not forced onto one
       leaf. The report of hold into the macros gives each macro's smallest
       lead and slack at FF.
     - ``make check-macro-hold`` on r27 and r28 (smallest slack 22.5 and
       22.4 ps, smallest lead 18.5 and 19.6 ps at FF)
   * - S3
     - The first transfer after a core reset takes about 115 core cycles at
       1.125 GHz with the ring at 100 MHz, about 120 at 1.2 GHz and about 131
       at 1.2 GHz with the ring at 90 MHz, past the 128th cycle from which
       the pixel port accepts, so the first frame would run with reset
       settings. The integration notes allowed the ring at 10 ns or slower.
     - Serious
     - The specification derives the bound for each grade (113 and 119
       cycles), the interface and the integration notes require ``ring_clk``
       at 100 MHz, and the grade's cases are generated by the model at 833.3
       ps (the workload case is laid out for both grades and shared, since the
       testbench prints its figures only under that run name).
     - ``core_reset`` and ``reset_sweep`` of ``make bench GRADE=dms_1200``
       and of the grade's sign-off bench in r23 and r28
   * - V1
     - The core clock of release 1.0 was the tree builder's tree from the
       north pin, not the plan's trunk and spines: 309.8 ps of mean register
       insertion at SS, 43.1 ps of register spread, and the r9 worst path
       launched 49 ps after its capture across two units' gated branches.
     - Serious
     - flow/cts.tcl builds the plan's structure in both grades, finding the
       macros, channels, gates and registers by query: root at the pin, trunk
       along the band, spine buffers down each channel and strip, gate
       copies and matched buffers at one level, leaf buffers, and delay
       buffers that match each branch's mean arrival. The clock report gives
       the mean insertion, the spread by region and the launch-late skew
       between units. Figures before (r12) and after (r22, r23, r27, r28)
       are in runs/. The ring clock's ungated registers hang on a matched
       cell and its gates are balanced the same way (r26).
     - r12 to r28
   * - V2
     - The SRAM clock was set against the mean of its launch registers (S2).
     - Serious
     - As S2.
     - ``make check-macro-hold`` on r27 and r28
   * - V3
     - Routed hold at FF was +6.5 ps, and flat timing of the chip reads hold
       inside a block a few ps worse than the block alone.
     - Minor
     - Hold repair behind the tree keeps 14 ps and the routed ECO 13 ps, so
       that routed hold at FF stays at 10 ps or more in both grades.
     - r27 and r28 (hold at FF +14.6 and +14.2 ps from the sign-off command)
   * - V4
     - The handed-off SDCs were copies of the project's, which source a file
       of the sign-off command's installation and, since the grades, read the
       period from the environment, so they cannot be read where that is not
       installed.
     - Serious
     - ``make handoff`` writes stand-alone constraints from the routed block,
       every figure a number and each port budget on a reference register,
       and the view checks read them in a session that refuses to source any
       file; a copy of the project's functional constraints fails there.
     - ``make handoff`` of r27 and r28
   * - V5
     - The integration notes allowed ``ring_clk`` at 10 ns or slower, but the
       128-cycle acceptance after a core reset holds only with the ring at
       100 MHz (S3).
     - Serious
     - The integration notes require ``ring_clk`` at 100 MHz and give the
       reason.
     - the integration notes, Clocks
   * - V6
     - The README and the release notes named a tag ``v1.0`` that the
       repository does not hold.
     - Minor
     - Each release is named by its commit; no tag is named.
     - README and release notes
   * - E1
     - Release 1.1 holds no spare cells, so once its base layers are taped
       out no change of function or timing can be made on metal alone, and
       any fix re-spins every mask.
     - Serious
     - Both grades' base layers hold spare groups (doc/physical.rst, Spare
       cells), and a metal-only ECO stage works on the routed base
       (eco/README.rst), proven on a scratch patch that keeps the function.
     - r29 and r30 (spare report), r31 and r32 (release), r33 (scratch ECO)
   * - E2
     - The plan's clock aims (mean insertion 250 ps, spread 25 ps in a
       region, launch-late skew 25 ps between units) are still missed in both
       grades of release 1.1.
     - Minor
     - No fix in release 1.2. The delay buffers that match each branch to
       the latest one set the mean insertion, and the 5% derate below the
       common point gives most of the skew. Setup is met by Vt, size and
       placement, as the plan allows, and the clock report of each grade
       gives the figures (290.1 and 304.0 ps mean, 36.6 and 35.5 ps in a
       region, 50.9 and 59.4 ps between units).
     - ``make check-clocks`` on r29 and r30
   * - E3
     - The block took up to 2.65% of a rail's 3% static drop (VSS of
       ``dms``), which leaves about 0.35% for the chip grid, whose drop adds
       to the block's.
     - Minor
     - The worst rail is now 1.92% (``dms``) and 2.09% (``dms_1200``), which
       leaves the chip grid at least 0.91% of each rail. The integration
       notes give the block's share per grade and rail.
     - the sign-off IR check of r29 and r30
   * - T1
     - At 2% of placed cells the 25 um cover takes every group, and within 40
       um of a motion register lie 3 to 6 groups (39 to 78 logic cells)
       against a next change of about 100 gates and 8 flops in the
       resampler's and motion detector's ranks. The plan also put the
       resampler in the motion channel, where it sits in the raw channels.
     - Serious
     - At least four groups down each channel and strip, about six along the
       band, and a reserve so that at least eight groups lie within 40 um of
       every register of u_vresample s10 and s11 and u_motion s15 to s17. The
       stage finds the ranks by name wherever placement put them (raw 1 and
       motion channels and the band), and needs 88 and 87 groups rather than
       the plan's 55, because the reserve in 2.35 um wide channels needs a
       group about every 9 um.
     - ``make check-spares`` on r29, r30 and CI's placement
   * - T2
     - A used spare flop hung on a gate copy's output launches about 25 ps
       early at FF, past the hold into the SRAMs and the 10 ps kept for the
       chip.
     - Serious
     - The ECO stage clocks a used spare flop from the leaf net of its rank's
       gate copy nearest to it, or for an SRAM launch register from the leaf
       of that SRAM's earliest launch register, and otherwise from a spare
       gate on the gate copy's clock input driving the group's x8 buffer. Its
       report gives each used flop's clock arrival against its rank's and the
       hold into the SRAMs at FF.
     - r34 (a spare flop copying a register, clocked from its original's
       leaf, with its clock arrival against its rank's) and r35 (the same
       through a spare clock gate and the group's leaf buffer); an SRAM
       launch register only on a development base
   * - T3
     - A used flop in the settings unit beside the ring would take the ring's
       chain 15, whose clock differs at FF by about 38 ps, and no group held a
       delay cell for the hold of the joined link.
     - Minor
     - Used flops are stitched as one run into the nearest chain of their own
       clock, never the ring's, and each group holds two delay cells for the
       ends of the run.
     - r34 (one spare flop stitched into chain 7 with a spare delay cell
       for the far link's hold, scan shift through all 16 chains); a run of
       several flops only on a development base
   * - T4
     - A V1 marker at a newly joined spare pin is mended in the flow by moving
       the cell, which a metal-only change forbids, and the deck checks about
       a fifth of the windows per draw.
     - Minor
     - Groups stand at least three sites clear of row ends, taps and end
       caps. The ECO stage mends markers by routing the marked nets again and
       stops if a cell moved. Each ECO is judged by the whole-block DRC check
       with further draws recorded.
     - r33 (frozen check, router markers, DRC draws)
   * - T5
     - The stage report finds endpoints by unit and rank name, so a register
       that keeps its spare name goes unreported, and cutting a tie on a
       dont_touch spare stops the edit.
     - Minor
     - A name map with each patch lets the stage, clock and spare reports
       find used spares as their RTL registers. The ECO stage lifts
       dont_touch from the spares that it uses only, and spare flops never
       carry it.
     - r33 and r34 (stage, clock and spare reports with the name map)
   * - U1
     - The locked testbench reads ``tests/cases/NAME`` under the root, so the
       change's sign-off would run the patched design against the released
       expectations (a row of 1,918 over rows of 1,000 at level 1,900 gives
       a weight of 0 in the patched RTL and a nonzero one in the released
       case), and a design file copied unchanged would name the released
       RTL.
     - Serious
     - ``make eco-source`` writes the change's design files into the patched
       copy, naming the copy's RTL and each run's case folder from the root.
       The testbench prints the throughput figures only for the run named
       exactly ``workload``, so that run keeps the released case, whose
       level was raised above every binned sum, and make stops unless the
       copy's model writes exactly that case.
     - the bench, rtl, coverage and mutant checks of r40 and r41 on the
       copy; CI's lock, design and bench checks of the copy
   * - U2
     - Mapping the whole changed cone of ``u_motion.s16_saturated`` would
       rebuild the base's 11-bit bank select and compare in spares (about
       45 cells) and leave the base's compare driving nothing.
     - Serious
     - The mapping script writes a changed register's next state as a
       two-input function of its base D net and one new net, and maps only
       that gate (an OR with ``s15_row_saturated``).
     - equivalence and the mapping report of r40 and r41
   * - U3
     - The plan counted 19 groups in raw 1, and eight band groups within
       25 um of it, where the spare report gives 17 and eight, so the three
       compares and the select cannot fit the 8-group reserve.
     - Minor
     - The plan expects the change beyond the reserve. The mapping report
       gives the spares used by master and region and the farthest group:
       175 spares over 39 groups in ``dms`` (farthest 178.8 um from the s10
       rank), 206 over 40 in ``dms_1200`` (159.9 um).
     - the mapping reports of r40 and r41
   * - G1
     - The ECO configurations of release 1.2 compare the layout with the
       base's synthesized netlist and name the released RTL and cases, so a
       change of function could not be signed off against its own design.
     - Serious
     - Each grade has a configuration of the change
       (``signoff/GRADE_saturation_rows.toml``) whose design is the copy's
       design file and whose synthesized netlist is the copy's, with the
       locked limits, ``ports``, ``base_layers``, ``pins``, ``pin_order`` and
       ``outline`` frozen against the base DEF, and cells added, removed,
       resized and moved at most 0.
     - r40 and r41, SIGNOFF PASS and --release PASS
   * - G2
     - Whether the spare mix carries a compare-heavy change within reach.
       One AOI22 and one OAI22 per group are the scarce types, and the
       restricted synthesis leaves the XNOR, XOR and full adder unused. Weak
       x1 spares on 100 to 190 um wires broke the 320 ps slew limit (r36),
       and at 833.3 ps the bank select, three compares and their OR missed
       setup by 2.2 ps (r37).
     - Medium
     - The mapping takes the master set that fits within reach, buffers
       every tap that would gain more than 4 fF and every new net that
       would pass 240 ps of slew, and the three compares are registered
       apart at s10 and ORed at s11.
     - r36 to r39 (runs/r36_r41_saturation_rows.rst), r40 and r41

Revision B
----------

The clock of B1 to B5 was laid out six ways on ``dms`` (r44 to r49,
runs/r44_r49_clock_attempts.rst). The fifth (r48) was released in both
grades (r50 and r51). It takes the leaf stage out and improves on release
1.2's tree in every clock aim, but it meets none of them, and the aims stay
open in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - One stage fewer below the gates shortens the SRAMs' hold lead. The worst
       path of ``dms``, into the odd macro of fused pair 1, has a lead of
       29.8 ps and a hold slack of +16.1 ps at FF, which would fall to about
       +6.6 ps with ICGx5 gates or -2.5 ps with ICGx8DC.
     - Serious
     - Each SRAM is clocked from its trunk net, above the spine buffers, or
       from the root net where the trunk is too late, through delay cells of
       its own and a BUFx4 driver for its pin, placed for a lead of 50 ps at
       SS over its earliest launch register. No hold cell was needed on the
       SRAM inputs.
     - ``make check-macro-hold`` on r50 and r51
   * - B2
     - ICGx8DC and the other DC gates are 2.592 um wide and do not fit the
       2.35 to 2.4 um rows of the pair channels and the west strip.
     - Serious
     - The gate master is a setting per region. r44 placed ICGx8DC in the
       band, the motion channel and the east strip only, and their clock pin
       of 5.75 fF (2.13 fF for ICGx1 to ICGx5) overloaded the spines: the east
       strip's lower spine buffer reached 322 to 384 ps against 225 to 253 ps
       in the pair channels. Every region now takes ICGx5, with runs of 10
       registers in the narrow regions and 16 in the wide ones.
     - r44; the sign-off placement check of r50 and r51
   * - B3
     - Without leaf buffers the ECO stage has no leaf net on which to clock
       a used spare flop.
     - Serious
     - A used spare flop takes the output net of its rank's gate-level cell,
       and the group's spare ICGx1, a copy of the nearest gate-level cell of
       the family, drives the group's flops directly where no such net is
       within reach. A flop that launches into an SRAM takes the clock net of
       that SRAM's earliest launch register.
     - r54 to r57 on the base of r52: the buffer and delay cell, a flop within
       reach, two flops through the spare gate, and a flop launching into an
       SRAM (runs/r54_r57_eco_revision_b.rst)
   * - B4
     - Without leaf buffers an ungated run on a BUFx4 arrives late against
       its gated neighbours. ``u_motion.s15_tag`` (ungated) launches about
       32.9 ps late against ``s16_saturated`` and ``s17_weight`` (gated),
       and a scan link from a gated to an ungated register loses about
       14 ps of hold at FF.
     - Minor
     - Ungated runs hang on ``clock_free_*`` cells of the region's gate master
       and run size, an ICGx5 whose enable and test enable are tied high.
     - hold at FF in shift mode in the sign-off of r50 and r51
   * - B5
     - The 25 ps aim for launch-late skew between units sits at the derate
       floor. Units that meet only at the root keep about 19 ps from the 5%
       derates alone.
     - Minor
     - Trunks are grouped by data flow, with raw 1, raw 2 and motion under
       one trunk buffer, and the east strip on a trunk of its own (r48). The
       spine buffers are matched on the global routes and the gates within
       their spine group. A step finer than about 25 ps was not found (r49),
       and the aim stays open in ``signoff/pending``.
     - ``make check-clocks`` on r44 to r51
   * - W1
     - The workload never reached its saturation level (1,800 before release
       1.3, which no ``Lc`` of the workload reached, and 2,047 in release
       1.3), so neither the throughput run nor the power activity exercised the
       saturation logic.
     - Medium
     - The level is 1,800 again, and both grades' cases were regenerated
       (commit 051c667).
     - ``workload`` and the power check of r50 and r51
   * - W2
     - Release 1.3's mapping drew up to 35 of the 88 OAI22 spares and 22 of
       the AOI22, and never drew the XNOR2, the XOR2 or the full adder.
     - Minor
     - Each group holds two AOI22x1, two OAI22x1, one XNOR2x1 and no XOR2x1,
       keeps its FAx1 and stays at 22 cells (commit 6cd76b6).
     - ``make check-spares`` on r50 and r51

Revision C
----------

Revision C gates each SRAM's clock with its registered chip enable and adds
a power recovery stage after routing. The review of its plan traced the
macro gate through reads, queued writes, reads served from a queue, the
writes after a line's end, resets and scan shift, and worked the power aims
and the recovery's margin against the kit's views and the release records.
The review of release 2.0 (X1 to X4) was taken up in the same revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The gates alone save the view's clock energy in the 11.53% of
       cycles without an access at 4K120, 3.49 mW in ``dms``, which is 4.6%
       of a use case total that holds the specification's 25 mW of macro
       power. A whole-run average also counts the bench's 2,774 cycles of
       reset and settings load.
     - Serious
     - Each figure is averaged over its own window, the use case from the
       first accepted start of frame through whole frames with their
       blanking, and the aim is set on the power that the views give.
     - r58 (release 2.0) and the power runs of r74 and r75
   * - C2
     - A run of reset, settings load, one frame and 1,000 idle cycles gives
       the macros 25.4 mW against 31.55 mW, only 20% lower, so a whole-run
       average cannot show idle power.
     - Serious
     - Idle is averaged over at least 1,000 cycles after the last macro
       write, and its aim is no macro clock edge there.
     - ``make power-gating`` on r58, r74 and r75
   * - C3
     - A 20 ps recovery guard band leaves the worst ranks near 20 ps, while
       release 1.3's metal-only change used 21 ps in ``dms`` and 39 ps in
       ``dms_1200``.
     - Serious
     - The guard band is 5% of the period (44.4 and 41.7 ps), cells on paths
       below it stay as routed, and the ECO proof's flop changes are chosen
       on ranks that the recovery touched, nearest the band.
     - recovery records of r68 and r69, ECO proofs r70 to r73 and r76
   * - C4
     - Trimming the raw pairs' SRAM leads to 50 ps would add 42 to 53 ps of
       delay cells each, which toggle in idle and cut hold into those
       macros at FF from about 60 to about 28 ps.
     - Minor
     - The lead has a floor, hold into every macro at FF of at least 10 ps,
       and no ceiling. No delay cell shortens a lead.
     - ``make check-macro-hold`` on r68 and r69
   * - C5
     - SLVT to LVT swaps save about 0.04 mW at the typical corner, 4% of the
       standard-cell aim.
     - Minor
     - The gain is planned from lower drives and the gate masters, and the
       swaps are judged by leakage at SS.
     - recovery records of r68 and r69
   * - C6
     - The macro gate's master needs a simulation model in the scan shift
       and edge count checks, as ICGx5 did in r50 and r51. The macro has a
       typical view only.
     - Minor
     - The masters of the tree's gates (ICGx3, ICGx4, ICGx5) have models in
       ``tests/scan/models/``, and leakage at SS covers the standard cells
       alone.
     - ``make check-scan`` on r68 and r69, ``make power-gating`` on r74 and r75
   * - X1
     - The integration notes gave release 1.2's runs for the port timing,
       power and IR drop tables, while the hand-off views were release
       2.0's.
     - Medium
     - Every table of the integration notes comes from the release runs of
       the views that the chip gets.
     - r74 and r75 (the layouts of r68 and r69)
   * - X2
     - The mutant probe of seeds 2 to 5 left 13 survivors with no better
       test.
     - Medium
     - No legal input makes any of them visible at the ports. Two own
       checks were added (``make check-gates``, ``make check-test-mode``),
       and each sees one of them. The transfer assertions see a third, two
       are equivalent to the design, and the other eight are argued and
       stay listed. The probe on revision C's RTL leaves the same 13.
     - probe of seeds 2 to 5 on commit e03d380 (doc/verification.rst)
   * - X3
     - The physical design notes still aimed the SRAM lead at 50 ps.
     - Minor
     - The notes state revision C's rule and the measured leads.
     - r68 and r69
   * - X4
     - ``dms``'s worst setup path ran across the clock report's worst pair
       of units.
     - Minor
     - The release record gives revision C's worst path and worst pair and
       says whether they are the same.
     - r68 and r69

Derivative dms_w
----------------

The derivative ``dms_w`` holds the same four raw and four fused lines in ten
fakeram7_256x256 macros, each accessed about once per word of 11 or 16 sites.
The review of its plan worked lines through the slot mapping and the word
registers cycle by cycle and recomputed the outline, the cell area and the
access counts from the kit's views. The review of release 3.0 (Y1 to Y5) was
taken up with it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With row ``y`` in slot 0 under a linear mapping of 373 words a slot,
       lines of 3,840 sites back to back put a finished raw word's write on
       the cycle of the next line's read of the same macro, and the next
       row's first site then replaced the waiting word's first slice.
     - Serious
     - Pass 1 reads only rows ``y-2`` and ``y-4``. Words 0 to 255 of slot
       ``s`` lie in R\ ``s``, words 256 to 372 of slots 0 and 1 in R4 and of
       slots 2 and 3 in R5, so no raw write ever waits. A fused write that
       meets a read waits a cycle, and site 0 of a fused word has a slice for
       each word parity, so no site overwrites a waiting word
       (specification, Line buffers of the derivative dms_w).
     - ``wide_long_lines``, ``wide_gaps``, ``wide_short_lines``,
       ``wide_odd_lines`` on dms_w (doc/verification.rst)
   * - D2
     - The plan kept the released height and took the width from 53%, an
       aspect of 1.37 against the requirements' 3:2.
     - Serious
     - The outline is 3:2 with the two macro rows against the core's north
       and south edges. A netlist too small for 53% takes the least 3:2
       rectangle that holds the rows, and its utilization stands against
       53% in signoff/pending with the netlist's area.
     - runs w1 to w4 and the outline record of the RTL freeze
   * - D3
     - The outline estimate counted the core as the die and left out part
       of the scan flops' and multiplexers' area.
     - Medium
     - The die is the core plus 1.08 um on every side, and the estimate
       counts scan flops and every multiplexer (5,940 um2).
     - runs w1 to w4 (5,518 um2 at the first synthesis)
   * - D4
     - The kit's 256x256 model ORs the write data into the stored word, and
       its SystemVerilog view is an empty black box.
     - Minor
     - The project's own plain-write model, ``sim/fakeram7_256x256.sv``,
       written from the Liberty and LEF. An OR-write copy fails every run.
     - every bench run on dms_w
   * - D5
     - The macro has 523 signal pins, not 521. A bypass on the 256-bit buses
       would run 256 wires along the channel, since bit ``k``'s ``wd_in``
       lies 39.7 um above its ``rd_out``. The short-line cases left out the
       lines of 4 to 7 sites.
     - Minor
     - The fused bypass is taken on the 16-bit lanes, the 14 unused
       ``wd_in`` pins of each raw macro are tied low, and the cases hold
       lines of 4 to 7 sites.
     - ``wide_short_lines``, and the congestion maps of runs w1 to w4
   * - Y1
     - ``dms``'s sign-off setup fell from +80.8 ps (r52) to +54.6 ps (r68,
       r74) while the recovery stage moved its worst path by 0.5 ps, and the
       loss was put down to the SRAM gates' feed buffers and the smaller
       gate masters.
     - Medium
     - Timed by clock stage on both layouts, the loss lies in the worst
       pair's data path, which the repair on the global routes left 49.8 ps
       longer. The feed buffers sit on the root net and cancel out, and the
       gate masters cost 0.8 to 1.1 ps for 0.17 mW, about 4.7 ps per mW.
       The derivative keeps ICGx3 in the narrow regions and ICGx4 in the
       wide ones.
     - r77 (release 2.0 rebuilt, DEF equal to r52's) and r74,
       runs/y1_clock_causes.rst
   * - Y2
     - ``dms_1200``'s static VSS drop rose to 2.61% (1.83% in r53) with the
       grid unchanged.
     - Minor
     - The grid is not at fault. The tree stage left the east trunk buffer
       and the middle east spine buffer on one VSS rail east of the strip's
       only VSS strap, and the same analysis with the trunk buffer two rows
       north reads 1.99%. The tree stage should keep the large clock buffers
       off one rail within a strap span. It stays an open item of release
       3.0.
     - r75 and r74, runs/y2_vss_drop.rst
   * - Y3
     - ``dms``'s Vt pass was taken back for 16 failing pins that no change
       on or beside their paths explained.
     - Minor
     - The pins lost 0.194 ps through the slews of swapped side inputs
       further down their paths, which no round of the stage's check takes
       back. A round on those side cones keeps 1,246 of 2,001 swaps and
       passes the stage's check. The stage is unchanged in the released
       grades.
     - r78 to r78b, runs/y3_vt_pass.rst
   * - Y4
     - The metal-only ECO stage was proven on revision C's ``dms`` base only.
     - Minor
     - The same four scratch changes, chosen by the same rules on
       ``dms_1200``'s base, pass their sign-off and own checks with the base
       frozen. Setup at SS keeps +58.9 ps in three and +5.3 ps after the
       spare gate, whose copies come 16 ps ahead of their rank. The flop
       selection now leaves scan links' hold buffers out of a copy's loads,
       which had cut a chain in the first try.
     - r76 and r76a, runs/r76_eco_dms_1200.rst
   * - Y5
     - ``dms``'s final setup is +36.7 ps in the flow's timing and +54.6 ps at
       sign-off on the same layout, and the recovery stage's guard band is
       judged in the flow's timing.
     - Minor
     - The router's own extraction after the ECO round makes 17.1 ps of the
       gap and its timer 0.8 ps. Corners, libraries, derates, uncertainty
       and clock propagation are the same. The recovery stage already
       judges its guard band on the sign-off's extraction.
     - r74, runs/y5_flow_against_signoff.rst

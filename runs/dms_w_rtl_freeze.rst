RTL freeze of the wide-word derivative
======================================

The derivative's RTL is frozen at commit 05a9347. From it on, ``rtl/dms_w.sv``,
``rtl/dms_w_raw_lines.sv``, ``rtl/dms_w_fused_lines.sv``, ``rtl/dms_w_sram.sv``
and the revision C units that ``design_w.json`` lists change only by a change
that is reviewed as the plan's are, and the outline below stands for every
later netlist (``FP_DIE_HEIGHT`` 170.37 in ``flow/settings_dms_w.mk``).

The RTL of the first full pass, r80, is that of commit 5343ca4. Commit 05a9347
changed only two lane selects, so that the unused lanes of the raw read word
read zero and the fused write word's site 0 slice joins the word before its
select. With the unknowns gone the synthesized netlist proves equal to the
RTL in seconds, where the proof of CI had stayed undecided. All 16 runs pass
on both, and the sign-off command's function checks on 05a9347 give the same
figures as on 5343ca4 (coverage 99.8% of lines and 99.6% of branches, mutants
96.7% and 90.0% in control logic, the same three survivors).

Outline
-------

==================================  ======================================
figure                              at the freeze (05a9347)
==================================  ======================================
die                                 255.528 x 170.370 um, 43,534.3 um2
core                                253.368 x 168.210 um, 623 rows
against the release's die           10.5% less than 48,643.7 um2
netlist by the plan's measure       5,498.7 um2: 4,529.3 cells, 751.4 scan
                                    swap, 218.0 taps (7,476)
placeable core                      11,289.9 um2
utilization                         48.70%, against 53%
synthesized cells, registers        26,015 cells, 10,311 registers (r80)
==================================  ======================================

The plan's estimate was 5,940 um2 (review finding D3), and the netlist takes
93% of it. 53% would ask for 5,984 um2 in this outline, so the die is the least
3:2 rectangle that holds the two macro rows, and its utilization stands in
signoff/pending against the 53% of the requirements. No cell is added to reach
it.

The figures come from ``make flow-scan GRADE=dms_w`` on commit 05a9347, whose
floorplan stage reports::

    die 255.528 x 170.370 um, core 253.368 x 168.210 um, 0.090 um of core above the north row
    cells 4529.3 um2 + scan 751.4 um2 (10307 flops) + taps 218.0 um2 (7476) over 11289.9 um2 placeable: 48.70%
    the outline is the least that holds the macros, and the netlist fills 48.70% of it against 53%

Run r80: power of the wide-word derivative's first full pass
============================================================

The use case and idle windows of the testbench (cases ``usecase`` and
``idle``, shared with ``dms`` at 0.8889 ns) were simulated on r80's routed
netlist and read with its typical-corner parasitics, as release 3.0's were on
r74, with::

    make power-cases GRADE=dms_w POWER_LAYOUT=<r80's sign-off folder> POWER_NETLIST=<its final.v>
    make power-gating GRADE=dms_w ...
    make power-gating-fault GRADE=dms_w ...

at commit 9aa50f2 of the scripts. The macro figures rest on the kit's
typical-only SRAM view and are estimates. In mW, against r74 on the same
windows:

=================================  ================  ================
figure                             usecase           idle
                                   r80 (r74)         r80 (r74)
=================================  ================  ================
total, with the specification's    45.443 (72.445)   29.761 (28.964)
macro power
macro power of the specification   25.000            25.000
total that the views give          20.443 (47.445)   4.761 (3.964)
change of the views' total         -56.9%            +20.1%
SRAM macros, their view            2.875 (28.193)    1.289 (1.289)
standard cells                     17.568 (19.252)   3.472 (2.675)
clock cells                        4.503 (4.376)     2.774 (1.978)
registers' clock pins              5.499 (6.962)     0.627 (0.626)
rest of the standard cells         7.566 (7.914)     0.071 (0.071)
standard-cell leakage, TT 25 C     0.060 (0.053)     0.073 (0.072)
SRAM leakage, TT 25 C              1.289 (1.289)     1.289 (1.289)
standard-cell leakage, SS 100 C    0.516 (0.399)     0.516 (0.399)
=================================  ================  ================

In the use case the views give 56.9% less than ``dms`` (the plan's aim is 40%).
The macros fall from 28.19 to 2.88 mW, since each fused macro sees 21,600 and
each raw macro 10,152 to 13,824 clock edges in the 312,500 cycles of the
window instead of about 276,000. The registers' clock pins fall by 1.46 mW,
because the column pairs' line ports and write queues are gone and the word
registers' gates open only for their loads. The clock cells rise by 0.13 mW.

Idle, no macro sees a clock edge and the ten macros draw their leakage alone
(1.289 mW), which meets the plan's idle aim. The standard cells draw 0.80 mW
more than in ``dms``, all in the clock cells: r80's tree has its 28 spine
match delay cells and six trunks over the full height, which run in every
cycle. The split root of r81 took 8 delay cells, but r81 had no power run.

The gating check passed on both windows (20 macro windows, every clock edge
with an access), and the copy whose gate on
``u_fused_lines.macro[0].u_sram.u_macro`` is tied open fails it as it must.

On the workload the sign-off of r80 gives 45.97 mW with the specification's
25 mW of macro power (r74: 75.65 mW), 39.2% less, against the plan's aim of
25%.

The figures are r80's layout, whose RTL is that of commit 5343ca4. The RTL
freeze at 05a9347 changed two lane selects, and no layout of it had a power
run.

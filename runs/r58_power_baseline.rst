Run r58: use case and idle power of release 2.0
===============================================

The sign-off power is that of the workload, sustained full-width lines with 3% of the cycles
idle. Run r58 gives the power of the real use case, 4K video at 120 frames per second with its
blanking, and of an idle block with its clocks running, on release 2.0's layouts of run r52
(``dms``) and run r53 (``dms_1200``), read from their build folders and left unchanged. It also
gives the baseline of the macro clock edge check, since the next revision gates each SRAM's clock
with its registered chip enable. The runs used a working copy of commit 73d618d with the power
harness, in a folder of its own::

    make power-cases POWER_LAYOUT=.../dms-r52-build/signoff/dms POWER_NETLIST=.../dms-r52-build/flow/final/dms.v
    make power-cases GRADE=dms_1200 POWER_LAYOUT=.../dms-r53-build/signoff/dms_1200 \
      POWER_NETLIST=.../dms-r53-build/dms_1200/flow/final/dms.v
    make power-gating [GRADE=dms_1200]
    make power-workload [GRADE=dms_1200 ...]
    make power-gating-trial POWER_LAYOUT=... POWER_NETLIST=...

The routed netlist ran in the simulator in two states with the kit's cell models, and the SAIF of
the window gave each pin the activity of its net. The power run read the sign-off's database and
typical parasitics of the same layout, the TT views of the three Vt flavours and the kit's SRAM
view. The leakage at SS came from a second run on the slow views. Every run of the testbench
passed, with every output checked against the model.

Windows
-------

The use case window starts at the first accepted start of frame and holds three frames of 24
lines of 3,840 sites. Each frame keeps one blanking line behind its 24 active lines, as the
CTA-861 raster of 2,250 lines keeps 90 behind 2,160, and every line starts where the raster's line
period places it (4,166.7 cycles at 1.125 GHz, 4,444.4 at 1.2 GHz). The idle window follows 256
idle cycles behind the last cluster of a frame of 8 lines of 256 sites, and no ring operation
follows the settings load.

==========  =======  ===========  ===========  =========  ============  ==================
grade       case     first cycle  last cycle   cycles     length (us)   blanking (cycles)
==========  =======  ===========  ===========  =========  ============  ==================
``dms``     usecase  2,636        315,135      312,500    277.78        36,020 (11.53%)
``dms``     idle     4,940        9,035        4,096      3.64          all
dms_1200    usecase  2,774        336,106      333,333    277.77        56,853 (17.06%)
dms_1200    idle     5,078        9,173        4,096      3.41          all
==========  =======  ===========  ===========  =========  ============  ==================

Figures
-------

The total adds the specification's power per macro (2.5 mW at 1.125 GHz and 2.67 mW at 1.2 GHz,
ten macros) to the power that the views give, as the sign-off power does. The clock network and
the registers' clock pins are split as ``scripts/power_split.py`` splits them (mW):

=================================================  =======  =======  ========  ========
figure                                             ``dms``  ``dms``  dms_1200  dms_1200
                                                   usecase  idle     usecase   idle
=================================================  =======  =======  ========  ========
total, with the specification's macro power        76.736   59.475   80.612    63.414
macro power of the specification                   25.000   25.000   26.700    26.700
total that the views give                          51.736   34.475   53.912    36.714
SRAM macros, their view                            31.681   31.551   33.700    33.570
standard cells                                     20.056   2.924    20.212    3.144
clock cells                                        4.641    2.203    4.816     2.360
registers' clock pins                              6.995    0.631    7.058     0.695
rest of the standard cells                         8.420    0.090    8.338     0.090
leakage of the standard cells, TT 25 C             0.066    0.093    0.068     0.092
leakage of the SRAM macros, TT 25 C                1.289    1.289    1.289     1.289
leakage of the standard cells, SS 100 C            0.471    0.471    0.477     0.477
=================================================  =======  =======  ========  ========

The SRAM views draw almost the same power in every window, 31.55 to 31.69 mW in ``dms``, because
each view charges 1.345 pJ on both clock edges whatever its chip enable and the macro clocks run
free. Idle, the macros' views and the specification's power per macro make 95% of the 59.5 mW of
``dms``. The SRAM has a typical view alone, so the leakage at SS covers the standard cells alone.

Macro clock edges
-----------------

Every macro counts the same in each window, and the check fails on all 20 macro windows of each
grade::

    usecase    u_fused_lines.u_pair0_even.u_macro     312500   312500   276480  138240                 36020
    idle       u_raw_lines.u_pair2_odd.u_macro          4096     4096        0       0                  4096
    FAIL gating check: 20 of 20 macro windows have clock edges without an access

==========  =======  ============  ==============  ============  ======================
grade       case     clock edges   enabled cycles  write cycles  edges without access
==========  =======  ============  ==============  ============  ======================
``dms``     usecase  312,500       276,480         138,240       36,020
``dms``     idle     4,096         0               0             4,096
dms_1200    usecase  333,333       276,480         138,240       56,853
dms_1200    idle     4,096         0               0             4,096
==========  =======  ============  ==============  ============  ======================

Each macro is enabled in 3,840 cycles of every line, a read and a write at each of its 1,920
columns, so the edges without an access equal the blanking cycles in number. No macro writes in
the idle window.

The fault of the check ties open the gate on one macro clock, and it refuses release 2.0, whose
macro clocks come from buffers::

    FAIL macro clocks: the clock pin of u_fused_lines.u_pair0_even.u_macro (net
    u_fused_lines.u_pair0_even.u_macro_clock_net) is driven by
    u_fused_lines.u_pair0_even.u_macro_clock_buffer (BUFx4_ASAP7_75t_L, pin Y), which is no clock gate

To see both forms of the check work before the next revision exists, ``make power-gating-trial``
copied r52's netlist with each macro's clock buffer replaced by an ICGx1 enabled by that macro's
chip enable. The copy passed the testbench in both windows, and the check passed on it, with
276,480 edges and as many enabled cycles per macro in the use case and no edge idle. With the
gate of ``u_fused_lines.u_pair0_even.u_macro`` tied open, the check failed on that macro alone::

    gating check: the macro whose gate is tied open fails as it must

The copy's activity on r52's layout, where a buffer stands in the gate's place, estimates what the
gating saves in ``dms``. The views then give 48.229 mW in the use case (3.5 mW less) and 4.048 mW
idle (30.4 mW less), of which the macros' views take 28.193 and 1.289 mW. This is an estimate of the
activity change alone, not of a layout, and the specification's 25 mW for the ten macros stays in
the total.

Against the sign-off's workload
-------------------------------

The power run on the workload, over its whole run, gave the sign-off's totals within 0.12%, with
the harness's activity and with the sign-off's own (mW):

=================================  ========  ========  ========  ==========  ==========  ==========
figure                             r52       r52 own   r52       r53         r53 own     r53
                                   sign-off  activity  harness   sign-off    activity    harness
=================================  ========  ========  ========  ==========  ==========  ==========
total                              77.323    77.252    77.263    82.374      82.280      82.291
SRAM macros, their view            31.727    31.693    31.693    33.775      33.722      33.722
standard cells                     20.597    20.559    20.570    21.898      21.859      21.870
clock cells                        4.839     4.839     4.839     5.172       5.172       5.172
=================================  ========  ========  ========  ==========  ==========  ==========

The sign-off's power run reads a copy of the SRAM view in which the read data's timing arc is
combinational instead of rising edge. With that copy in place of the kit's view, the same script
on the sign-off's activity gave 52.3241 mW against the sign-off table's 52.3234 mW, and no
instance more than 0.09 uW apart. With the kit's view, the read data nets carry no switching
power (2.3 to 4.6 uW less per macro) and the 145 AO332 cells that read them draw 38 uW less
internal power, which makes the 0.07 mW of ``dms``. The harness's activity differs from the
sign-off's by 0.01 mW, from another simulation of the same netlist.

Run times
---------

The runs shared the machine, with up to five simulations at once. The use case simulations ran
315,136 and 336,107 cycles and the workload 92,926 (s):

=================================  =========  ========
step                               ``dms``    dms_1200
=================================  =========  ========
harness build                      11         10
SS leakage run                     77         79
use case simulation                2,926      2,964
use case power run and figures     108, 43    107, 42
idle simulation                    21         19
idle power run and figures         106, 34    128, 39
workload simulation                882        872
=================================  =========  ========

Open
----

* The gating check fails on both grades of release 2.0, as it must until the macro clocks are
  gated.
* The next revision's netlist was not run. The check and its fault were tried on a copy of r52's
  netlist only.
* The simulation has no delays, so glitch power is left out, as in the sign-off.
* The SAIF counts a net that is high when the window opens as one toggle. That toggle is taken
  back where a net stays high throughout, and is at most one toggle per window elsewhere, one in
  4,096 cycles in the idle window.
* The use case window starts with the first frame, whose first four lines give no output row,
  and the last four rows of the third frame stay inside, so 68 of the 72 rows leave in the
  window.
* The SRAM power rests on the kit's typical view and the specification's figure per macro.

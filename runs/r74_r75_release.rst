Runs r74 and r75: release 3.0 from one commit
=============================================

Runs r68 and r69 built release 3.0 at commit 2f94031, and their scan shift check, ``dms_1200``'s
power runs and the ``--release`` runs followed at 9221f40 on the same build folders. Before r69's
``--release`` run and the power runs of both grades had ended, the machine was shut down and both
build folders were lost. Runs r74 (``dms``) and r75 (``dms_1200``) therefore build both grades
again, each from a clean clone of commit 9221f40 in a folder beside the project's, with ``make
signoff SIGNOFF_FLAGS=--record`` (``GRADE=dms_1200`` for r75), and then run ``signoff run
--release`` on the same layouts. r75's flow ran beside r74's, and its sign-off started once r74's
had ended, so that one whole sign-off ran at a time. Every figure of release 3.0 in the README,
the release notes and the integration notes comes from these two runs.

Both final DEFs are byte for byte those of r68 and r69, whose SHA-256 stands in
runs/base_checksums.tsv::

    a61dad83aa1f810f3590b33c43915bcbd88dbc8dc40fb07b0793c23c15432273  dms-r74-build/flow/final/dms.def
    1298d104823c43856613ee505bd553977d3c88686f438459ab772ec171d10cff  dms-r75-build/dms_1200/flow/final/dms.def

The sign-off command's figures and items equal r68's and r69's, and the sign-off, the own figures
and the figures against release 2.0 in runs/r68_r69_release.rst hold for r74 and r75 unchanged.

=======================================  ===========================  ===========================
step                                     ``dms``, r74                 ``dms_1200``, r75
=======================================  ===========================  ===========================
layout flow to GDS (sum of the stages)   603 s                        633 s
``make signoff``, whole sign-off         SIGNOFF PASS, 28 checks      SIGNOFF PASS, 28 checks
own checks, hand-off views, power runs   every one passed             every one passed
``make signoff``, wall time              6,546 s, flow included       5,815 s after the flow
``signoff run --release``                SIGNOFF PASS, 29 checks,     SIGNOFF PASS, 29 checks,
                                         1,240 s                      828 s
=======================================  ===========================  ===========================

The wall times include the use case simulations (about 65 minutes each), and the machine was shared
by both runs, the ECO proof's run r73 and a CI run.

The sign-off output is in runs/r74_signoff_excerpt.txt and runs/r75_signoff_excerpt.txt, and that
of ``--release`` in runs/r74_release_excerpt.txt and runs/r75_release_excerpt.txt.

Use case and idle power
-----------------------

``make signoff`` runs ``make power-cases``, ``make power-gating`` and ``make power-gating-fault``
on the layout that the sign-off command read, with the windows and the harness of run r58
(runs/r58_power_baseline.rst). Every run of the testbench passed, with every output checked against
the model. The table gives revision C against release 2.0's layouts (r58) on the same windows, in
mW; the macro figures rest on the kit's typical-only SRAM view and are estimates:

=================================  ================  ================  ================  ================
figure                             ``dms`` usecase   ``dms`` idle      dms_1200 usecase  dms_1200 idle
                                   r74 (r58)         r74 (r58)         r75 (r58)         r75 (r58)
=================================  ================  ================  ================  ================
total, with the specification's    72.445 (76.736)   28.964 (59.475)   74.716 (80.612)   30.911 (63.414)
macro power
macro power of the specification   25.000            25.000            26.700            26.700
total that the views give          47.445 (51.736)   3.964 (34.475)    48.016 (53.912)   4.211 (36.714)
change of the views' total         -8.3%             -88.5%            -10.9%            -88.5%
SRAM macros, their view            28.193 (31.681)   1.289 (31.551)    28.194 (33.700)   1.289 (33.570)
standard cells                     19.252 (20.056)   2.675 (2.924)     19.822 (20.212)   2.922 (3.144)
clock cells                        4.376 (4.641)     1.978 (2.203)     4.627 (4.816)     2.174 (2.360)
registers' clock pins              6.962 (6.995)     0.626 (0.631)     7.039 (7.058)     0.681 (0.695)
rest of the standard cells         7.914 (8.420)     0.071 (0.090)     8.157 (8.338)     0.068 (0.090)
standard-cell leakage, TT 25 C     0.053 (0.066)     0.072 (0.093)     0.052 (0.068)     0.069 (0.092)
SRAM leakage, TT 25 C              1.289 (1.289)     1.289 (1.289)     1.289 (1.289)     1.289 (1.289)
standard-cell leakage, SS 100 C    0.399 (0.471)     0.399 (0.471)     0.394 (0.477)     0.394 (0.477)
=================================  ================  ================  ================  ================

Both aims of the plan on these windows are met in both grades. In the use case the power that the
views give is 8.3% lower in ``dms`` and 10.9% lower in ``dms_1200`` (aim 5%). The macros' views
fall by 3.49 and 5.51 mW, which is the clock energy of the blanking cycles (11.53% and 17.06% of
the window), as the plan estimated, and the standard cells by 0.80 and 0.39 mW. Idle, no macro sees
a clock edge, and the ten macros draw their leakage alone (1.289 mW). The registers' clock pins
change by less than 2% in every window, because the recovery stage leaves them alone.

The gating check counted every macro's clock edges against its accesses::

    usecase    u_fused_lines.u_pair0_even.u_macro     312500   276480   276480  138240                     0
    idle       u_fused_lines.u_pair0_even.u_macro       4096        0        0       0                     0
    PASS gating check: every macro clock edge of the 20 macro windows comes with an access
    gating check: the macro whose gate is tied open fails as it must

Each macro has 276,480 clock edges in the use case window of both grades, as many as its enabled
cycles, against 312,500 and 333,333 on release 2.0. The power runs' own faults (an empty window, a
dropped clock net) failed as they must in both runs. The use case simulations took 3,918 s
(``dms``) and 3,954 s (``dms_1200``) beside the other runs of the machine.

What was not run
----------------

Nothing of ``make signoff`` was skipped in either run. The ECO stage was proven on ``dms``'s base
alone (runs/r70_r73_eco_revision_c.rst).

Cloning of high-fanout registers
================================

The cloning stage read ``build/dms_1200/flow/8_place`` and took the registers of every unit whose fanout,
counted through buffers and inverters, is above 32 and whose worst setup slack at placement
is under 222 ps. The risk column names the expected group (color phase, column phase or
frame settings) that a register's name matches, and other where it matches none. Because
the copies share the data input, whose net then
spans every cluster, a register also needs 150 ps of setup slack at that input.
A register without a reset is not cloned, because its copies can power up with different
values and keep them until the unit's clock gate first opens.
The loads of each were split by location into one cluster per 32 loads, at most 8.
The original keeps the cluster nearest to it, and every other cluster gets a copy that takes
the original's data input, clock and scan enable, stands at the cluster's centroid and drives
that cluster alone. The new nets were then repaired and the placement legalized. Slack is at
SS with placement-estimated parasitics, on the legalized placement both before and after.

Setup WNS went from -18.8 ps to -12.5 ps and TNS from -179.0 ps to -25.3 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                                      risk    fanout  slack  input  copy      fanout after  slack after  input after
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_fused_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   73      205.6  347.9  clone0    44            416.3        280.7
                                                                                            clone1    17            500.1        289.0
                                                                                            original  12            188.4        312.9
``u_fused_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   75      -18.8  382.0  original  33            -8.5         338.4
                                                                                            clone1    10            425.6        189.0
                                                                                            clone2    32            558.1        190.4
``u_fused_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``       other   56      196.6  355.9  original  29            87.6         335.1
                                                                                            clone1    27            543.2        234.9
``u_motion.s15_tag$_SDFF_PP0_``                               frame   266     140.9  482.8  original  22            217.3        436.3
                                                                                            clone1    26            317.5        320.5
                                                                                            clone2    18            365.1        322.8
                                                                                            clone3    66            329.4        333.4
                                                                                            clone4    22            338.9        318.5
                                                                                            clone5    26            304.3        316.8
                                                                                            clone6    24            298.6        315.8
                                                                                            clone7    62            334.8        315.2
``u_raw_lines.port[4].u_port.even.queued[0]$_SDFFE_PP0P_``    other   52      127.2  271.9  original  8             107.7        248.6
                                                                                            clone1    44            474.3        144.0
``u_window.s22_span_last$_SDFF_PP0_``                         column  101     215.2  443.7  original  15            413.1        331.4
                                                                                            clone1    27            507.4        298.6
                                                                                            clone2    39            331.2        306.4
                                                                                            clone3    20            525.5        299.8
``u_window.s23_left_distance[1]$_SDFF_PP0_``                  column  102     160.3  445.7  clone0    16            375.7        447.8
                                                                                            clone1    18            509.9        346.4
                                                                                            original  35            189.6        346.8
                                                                                            clone3    33            482.3        345.2
``u_window.s23_span_last$_SDFF_PP0_``                         column  309     218.9  424.4  clone0    39            467.1        356.1
                                                                                            clone1    13            559.9        359.5
                                                                                            original  66            174.4        354.7
                                                                                            clone3    31            293.1        347.4
                                                                                            clone4    31            514.9        353.6
                                                                                            clone5    37            560.9        240.7
                                                                                            clone6    48            460.9        277.0
                                                                                            clone7    44            555.3        240.1
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, they have no reset, or their tree also drives a port.

==========================================================  ======  ======  =====  =====  ========
register                                                    risk    fanout  slack  input  reason
==========================================================  ======  ======  =====  =====  ========
``u_fused_lines.delayed_column[19][0]$_DFF_P_``             other   67      195.6  695.4  no reset
``u_fused_lines.delayed_controls[20][3]$_DFF_P_``           other   65      190.2  667.4  no reset
``u_fused_lines.delayed_controls[20][5]$_DFF_P_``           other   65      243.1  698.2  slack
``u_fused_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``     other   79      254.8  363.8  slack
``u_fused_lines.s19_forwarded[0]$_DFF_P_``                  other   65      412.2  634.2  slack
``u_fused_lines.s19_forwarded[1]$_DFF_P_``                  other   65      186.2  610.9  no reset
``u_motion.s13_left_distance[1]$_SDFF_PP0_``                column  53      343.8  374.4  slack
``u_motion.s15_motion_shift[0]$_DFF_P_``                    other   37      83.2   571.0  no reset
``u_motion.s15_motion_shift[1]$_DFF_P_``                    other   45      68.3   574.2  no reset
``u_raw_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   75      277.9  306.0  slack
``u_raw_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``       other   82      348.6  289.5  slack
``u_raw_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   76      231.7  316.5  slack
``u_raw_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``       other   81      265.4  352.7  slack
``u_raw_lines.port[5].u_port.odd.waiting$_SDFF_PP0_``       other   59      293.6  349.2  slack
``u_raw_lines.s7_column[0]$_DFF_P_``                        column  92      290.6  575.2  slack
``u_raw_lines.s7_forwarded[0]$_DFF_P_``                     other   67      407.3  614.7  slack
``u_raw_lines.s7_forwarded[1]$_DFF_P_``                     other   67      325.6  552.1  slack
``u_raw_lines.s7_forwarded[2]$_DFF_P_``                     other   45      361.8  545.8  slack
``u_raw_lines.s8_edges[0]$_DFF_P_``                         other   45      242.9  624.4  slack
``u_raw_lines.s8_edges[2]$_DFF_P_``                         other   46      292.9  626.0  slack
==========================================================  ======  ======  =====  =====  ========

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

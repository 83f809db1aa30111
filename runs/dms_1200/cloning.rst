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

Setup WNS went from 8.1 ps to 2.4 ps and TNS from 0.0 ps to 0.0 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                                      risk    fanout  slack  input  copy      fanout after  slack after  input after
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_fused_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   57      194.8  373.2  clone0    30            554.2        288.6
                                                                                            original  27            142.2        299.2
``u_fused_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``       other   80      185.9  440.1  clone0    18            588.2        282.3
                                                                                            original  19            90.0         389.3
                                                                                            clone2    43            442.3        366.0
``u_fused_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   65      23.1   458.2  original  25            2.4          264.4
                                                                                            clone1    14            418.9        177.6
                                                                                            clone2    26            427.2        183.4
``u_motion.s15_tag$_SDFF_PP0_``                               frame   266     118.6  485.7  original  22            325.7        472.8
                                                                                            clone1    32            250.7        359.2
                                                                                            clone2    32            242.9        358.0
                                                                                            clone3    30            268.0        358.2
                                                                                            clone4    32            280.5        361.2
                                                                                            clone5    48            353.9        379.6
                                                                                            clone6    24            321.6        369.1
                                                                                            clone7    46            356.1        365.2
``u_window.s22_span_last$_SDFF_PP0_``                         column  117     76.3   559.4  clone0    33            263.9        388.2
                                                                                            original  12            482.2        461.5
                                                                                            clone2    46            324.8        397.9
                                                                                            clone3    26            494.6        377.1
``u_window.s23_left_distance[1]$_SDFF_PP0_``                  column  117     56.5   542.9  original  20            89.7         475.3
                                                                                            clone1    25            521.0        378.4
                                                                                            clone2    60            143.5        382.1
                                                                                            clone3    12            593.1        372.4
``u_window.s23_span_last$_SDFF_PP0_``                         column  285     127.1  413.8  clone0    30            448.1        278.2
                                                                                            original  74            194.8        288.6
                                                                                            clone2    40            466.2        340.5
                                                                                            clone3    19            223.2        356.1
                                                                                            clone4    22            598.0        245.3
                                                                                            clone5    23            595.4        244.4
                                                                                            clone6    25            584.2        244.6
                                                                                            clone7    52            475.7        353.9
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, they have no reset, or their tree also drives a port.

==========================================================  ======  ======  =====  =====  ========
register                                                    risk    fanout  slack  input  reason
==========================================================  ======  ======  =====  =====  ========
``u_fused_lines.delayed_column[19][0]$_DFF_P_``             other   67      208.2  570.9  no reset
``u_fused_lines.delayed_controls[20][3]$_DFF_P_``           other   65      273.7  700.2  slack
``u_fused_lines.delayed_controls[20][5]$_DFF_P_``           other   65      171.4  687.7  no reset
``u_fused_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``     other   50      264.7  408.0  slack
``u_fused_lines.s19_forwarded[0]$_DFF_P_``                  other   65      427.7  595.8  slack
``u_fused_lines.s19_forwarded[1]$_DFF_P_``                  other   65      273.2  636.1  slack
``u_motion.s13_left_distance[1]$_SDFF_PP0_``                column  56      352.0  427.6  slack
``u_motion.s15_motion_shift[0]$_DFF_P_``                    other   37      39.9   588.9  no reset
``u_motion.s15_motion_shift[1]$_DFF_P_``                    other   43      51.6   590.3  no reset
``u_raw_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   75      301.3  290.0  slack
``u_raw_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``       other   81      308.7  438.3  slack
``u_raw_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   73      305.8  368.1  slack
``u_raw_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``       other   81      386.6  357.7  slack
``u_raw_lines.port[4].u_port.even.queued[0]$_SDFFE_PP0P_``  other   54      284.4  372.3  slack
``u_raw_lines.port[5].u_port.odd.waiting$_SDFF_PP0_``       other   60      323.8  323.7  slack
``u_raw_lines.s7_column[0]$_DFF_P_``                        column  92      226.0  591.2  slack
``u_raw_lines.s7_forwarded[0]$_DFF_P_``                     other   67      253.4  704.2  slack
``u_raw_lines.s7_forwarded[1]$_DFF_P_``                     other   67      232.0  663.7  slack
``u_raw_lines.s7_forwarded[2]$_DFF_P_``                     other   45      428.8  458.2  slack
``u_raw_lines.s8_edges[0]$_DFF_P_``                         other   45      196.1  691.6  no reset
``u_raw_lines.s8_edges[2]$_DFF_P_``                         other   43      363.3  600.9  slack
==========================================================  ======  ======  =====  =====  ========

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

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

Setup WNS went from -87.8 ps to -83.8 ps and TNS from -449.0 ps to -435.0 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

==========================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                                    risk    fanout  slack  input  copy      fanout after  slack after  input after
==========================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_motion.s15_tag$_SDFF_PP0_``                             frame   266     210.1  486.6  clone0    22            268.2        449.4
                                                                                          original  16            374.5        356.2
                                                                                          clone2    48            295.9        350.0
                                                                                          clone3    27            388.2        335.0
                                                                                          clone4    32            304.5        338.6
                                                                                          clone5    44            415.7        330.2
                                                                                          clone6    56            355.4        329.4
                                                                                          clone7    21            420.3        332.3
``u_raw_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   55      216.1  369.8  original  9             215.4        329.6
                                                                                          clone1    46            420.5        310.6
``u_window.s23_left_distance[1]$_SDFF_PP0_``                column  103     139.3  418.3  original  50            41.3         379.1
                                                                                          clone1    20            204.8        283.2
                                                                                          clone2    13            353.5        269.9
                                                                                          clone3    20            564.8        269.1
``u_window.s23_span_last$_SDFF_PP0_``                       column  304     160.8  504.0  clone0    6             600.6        381.2
                                                                                          clone1    30            528.9        381.4
                                                                                          original  77            430.6        397.5
                                                                                          clone3    44            448.3        455.3
                                                                                          clone4    73            151.3        344.0
                                                                                          clone5    18            322.0        338.5
                                                                                          clone6    28            531.5        337.2
                                                                                          clone7    28            552.0        336.9
==========================================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, they have no reset, or their tree also drives a port.

============================================================  ======  ======  =====  =====  ========
register                                                      risk    fanout  slack  input  reason
============================================================  ======  ======  =====  =====  ========
``u_fused_lines.delayed_column[19][0]$_DFF_P_``               other   67      194.6  623.4  no reset
``u_fused_lines.delayed_controls[20][3]$_DFF_P_``             other   65      251.4  670.7  slack
``u_fused_lines.delayed_controls[20][5]$_DFF_P_``             other   65      292.2  670.8  slack
``u_fused_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   63      223.9  372.7  slack
``u_fused_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``       other   81      237.5  334.4  slack
``u_fused_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   45      230.8  371.1  slack
``u_fused_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``       other   64      245.3  366.6  slack
``u_fused_lines.s19_forwarded[0]$_DFF_P_``                    other   65      278.4  654.2  slack
``u_fused_lines.s19_forwarded[1]$_DFF_P_``                    other   65      362.7  585.8  slack
``u_motion.s13_left_distance[1]$_SDFF_PP0_``                  column  56      339.7  433.1  slack
``u_motion.s15_motion_shift[0]$_DFF_P_``                      other   36      92.6   597.9  no reset
``u_motion.s15_motion_shift[1]$_DFF_P_``                      other   42      100.1  597.8  no reset
``u_raw_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``         other   84      315.3  407.7  slack
``u_raw_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``    other   51      275.6  380.8  slack
``u_raw_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``         other   83      333.0  384.7  slack
``u_raw_lines.port[5].u_port.odd.waiting$_SDFF_PP0_``         other   59      340.9  409.0  slack
``u_raw_lines.s7_column[0]$_DFF_P_``                          column  92      326.3  605.2  slack
``u_raw_lines.s7_forwarded[0]$_DFF_P_``                       other   67      323.5  700.4  slack
``u_raw_lines.s7_forwarded[1]$_DFF_P_``                       other   67      352.4  644.3  slack
``u_raw_lines.s7_forwarded[2]$_DFF_P_``                       other   45      299.4  566.5  slack
``u_raw_lines.s8_edges[0]$_DFF_P_``                           other   45      165.5  612.6  no reset
``u_raw_lines.s8_edges[2]$_DFF_P_``                           other   43      245.5  705.4  slack
``u_window.s22_span_last$_SDFF_PP0_``                         column  109     262.3  427.6  slack
============================================================  ======  ======  =====  =====  ========

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

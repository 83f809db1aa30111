Cloning of high-fanout registers
================================

The cloning stage read ``build/flow/8_place`` and took the registers of every unit whose fanout,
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

Setup WNS went from 6.7 ps to 6.7 ps and TNS from 0.0 ps to 0.0 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                                      risk    fanout  slack  input  copy      fanout after  slack after  input after
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_fused_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   54      191.2  430.6  clone0    44            494.0        333.8
                                                                                            original  10            196.3        367.2
``u_fused_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   50      211.4  380.6  original  15            128.3        364.0
                                                                                            clone1    35            554.9        252.2
``u_raw_lines.port[4].u_port.even.queued[0]$_SDFFE_PP0P_``    other   53      164.5  426.4  clone0    44            542.1        271.5
                                                                                            original  9             178.5        394.5
``u_window.s23_span_last$_SDFF_PP0_``                         column  312     194.6  534.5  clone0    36            528.9        489.7
                                                                                            original  32            534.6        487.7
                                                                                            clone2    65            467.8        383.0
                                                                                            clone3    32            153.3        478.0
                                                                                            clone4    25            553.5        379.2
                                                                                            clone5    46            478.9        380.3
                                                                                            clone6    38            500.3        379.4
                                                                                            clone7    38            487.2        379.6
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, they have no reset, or their tree also drives a port.

==========================================================  ======  ======  =====  =====  ========
register                                                    risk    fanout  slack  input  reason
==========================================================  ======  ======  =====  =====  ========
``u_fused_lines.delayed_column[19][0]$_DFF_P_``             other   67      334.5  691.1  slack
``u_fused_lines.delayed_controls[20][3]$_DFF_P_``           other   65      276.9  720.1  slack
``u_fused_lines.delayed_controls[20][5]$_DFF_P_``           other   65      330.3  707.0  slack
``u_fused_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``     other   57      311.2  460.6  slack
``u_fused_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``     other   51      376.3  448.1  slack
``u_fused_lines.s19_forwarded[0]$_DFF_P_``                  other   65      296.1  723.4  slack
``u_fused_lines.s19_forwarded[1]$_DFF_P_``                  other   65      199.6  663.5  no reset
``u_motion.s13_left_distance[1]$_SDFF_PP0_``                column  58      441.2  432.6  slack
``u_motion.s15_motion_shift[0]$_DFF_P_``                    other   36      136.7  648.8  no reset
``u_motion.s15_motion_shift[1]$_DFF_P_``                    other   49      142.6  649.9  no reset
``u_motion.s15_tag$_SDFF_PP0_``                             frame   266     271.3  533.2  slack
``u_raw_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   63      241.8  300.1  slack
``u_raw_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``       other   81      425.5  364.7  slack
``u_raw_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   75      269.8  424.6  slack
``u_raw_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``       other   81      355.5  398.9  slack
``u_raw_lines.port[5].u_port.odd.waiting$_SDFF_PP0_``       other   59      341.8  374.5  slack
``u_raw_lines.s7_column[0]$_DFF_P_``                        column  92      287.5  650.8  slack
``u_raw_lines.s7_forwarded[0]$_DFF_P_``                     other   67      377.7  646.0  slack
``u_raw_lines.s7_forwarded[1]$_DFF_P_``                     other   67      422.9  652.0  slack
``u_raw_lines.s7_forwarded[2]$_DFF_P_``                     other   45      270.8  747.1  slack
``u_raw_lines.s8_edges[0]$_DFF_P_``                         other   46      360.7  686.8  slack
``u_raw_lines.s8_edges[2]$_DFF_P_``                         other   46      416.4  614.6  slack
``u_window.s22_span_last$_SDFF_PP0_``                       column  100     277.5  567.0  slack
``u_window.s23_left_distance[1]$_SDFF_PP0_``                column  124     248.3  550.4  slack
==========================================================  ======  ======  =====  =====  ========

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

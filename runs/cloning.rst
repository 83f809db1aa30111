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

Setup WNS went from -10.5 ps to -10.5 ps and TNS from -19.4 ps to -19.4 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                                      risk    fanout  slack  input  copy      fanout after  slack after  input after
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_fused_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   58      164.8  405.7  clone0    47            557.9        321.8
                                                                                            original  11            191.6        349.6
``u_window.s23_left_distance[1]$_SDFF_PP0_``                  column  126     208.7  460.7  original  33            123.1        435.6
                                                                                            clone1    13            523.1        331.2
                                                                                            clone2    37            556.6        322.0
                                                                                            clone3    43            537.8        320.1
``u_window.s23_span_last$_SDFF_PP0_``                         column  298     200.6  497.8  clone0    22            450.6        452.1
                                                                                            clone1    14            493.2        453.0
                                                                                            original  65            173.6        455.4
                                                                                            clone3    16            521.8        350.3
                                                                                            clone4    22            457.2        349.3
                                                                                            clone5    70            499.9        336.2
                                                                                            clone6    43            392.1        342.1
                                                                                            clone7    46            386.2        339.0
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, they have no reset, or their tree also drives a port.

============================================================  ======  ======  =====  =====  ========
register                                                      risk    fanout  slack  input  reason
============================================================  ======  ======  =====  =====  ========
``u_fused_lines.delayed_column[19][0]$_DFF_P_``               other   67      349.7  666.1  slack
``u_fused_lines.delayed_controls[20][3]$_DFF_P_``             other   65      295.7  726.9  slack
``u_fused_lines.delayed_controls[20][5]$_DFF_P_``             other   65      255.9  759.4  slack
``u_fused_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``       other   79      383.9  375.7  slack
``u_fused_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   64      295.9  401.0  slack
``u_fused_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``       other   79      403.0  392.6  slack
``u_fused_lines.s19_forwarded[0]$_DFF_P_``                    other   65      347.0  706.9  slack
``u_fused_lines.s19_forwarded[1]$_DFF_P_``                    other   65      243.0  719.6  slack
``u_motion.s13_left_distance[1]$_SDFF_PP0_``                  column  59      387.4  504.5  slack
``u_motion.s15_motion_shift[0]$_DFF_P_``                      other   36      96.9   641.0  no reset
``u_motion.s15_motion_shift[1]$_DFF_P_``                      other   49      119.5  639.1  no reset
``u_motion.s15_tag$_SDFF_PP0_``                               frame   266     290.7  550.8  slack
``u_raw_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``    other   73      242.1  431.8  slack
``u_raw_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``         other   82      344.8  406.2  slack
``u_raw_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``    other   65      349.1  298.6  slack
``u_raw_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``         other   81      327.6  408.3  slack
``u_raw_lines.port[4].u_port.even.queued[0]$_SDFFE_PP0P_``    other   50      270.2  420.4  slack
``u_raw_lines.port[5].u_port.odd.waiting$_SDFF_PP0_``         other   59      359.0  388.0  slack
``u_raw_lines.s7_column[0]$_DFF_P_``                          column  92      224.7  716.1  slack
``u_raw_lines.s7_forwarded[0]$_DFF_P_``                       other   67      405.1  580.5  slack
``u_raw_lines.s7_forwarded[1]$_DFF_P_``                       other   67      391.3  680.1  slack
``u_raw_lines.s7_forwarded[2]$_DFF_P_``                       other   45      409.7  757.0  slack
``u_raw_lines.s8_edges[0]$_DFF_P_``                           other   46      251.9  715.1  slack
``u_raw_lines.s8_edges[2]$_DFF_P_``                           other   46      431.5  704.5  slack
``u_window.s22_span_last$_SDFF_PP0_``                         column  99      428.0  481.6  slack
============================================================  ======  ======  =====  =====  ========

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

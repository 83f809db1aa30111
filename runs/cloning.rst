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

Setup WNS went from 18.3 ps to 18.3 ps and TNS from 0.0 ps to 0.0 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                                      risk    fanout  slack  input  copy      fanout after  slack after  input after
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_fused_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``  other   69      144.0  442.8  original  9             166.0        431.1
                                                                                            clone1    22            579.6        308.4
                                                                                            clone2    38            532.5        305.8
``u_motion.s15_tag$_SDFF_PP0_``                               frame   266     140.7  436.0  clone0    22            392.5        460.7
                                                                                            clone1    38            338.5        346.7
                                                                                            clone2    4             492.9        457.9
                                                                                            clone3    38            254.6        345.0
                                                                                            clone4    41            354.4        354.4
                                                                                            clone5    44            320.8        349.7
                                                                                            original  47            316.3        363.3
                                                                                            clone7    32            285.9        345.2
``u_window.s23_left_distance[1]$_SDFF_PP0_``                  column  127     140.4  498.7  original  34            102.5        469.3
                                                                                            clone1    24            563.4        365.9
                                                                                            clone2    49            529.4        356.4
                                                                                            clone3    20            541.4        356.5
``u_window.s23_span_last$_SDFF_PP0_``                         column  283     199.1  423.6  clone0    35            204.0        368.4
                                                                                            original  23            141.8        364.4
                                                                                            clone2    38            419.1        361.8
                                                                                            clone3    44            460.5        356.6
                                                                                            clone4    29            275.1        265.9
                                                                                            clone5    25            561.8        260.6
                                                                                            clone6    57            423.2        261.6
                                                                                            clone7    32            452.3        262.4
============================================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, they have no reset, or their tree also drives a port.

============================================================  ======  ======  =====  =====  ========
register                                                      risk    fanout  slack  input  reason
============================================================  ======  ======  =====  =====  ========
``u_fused_lines.delayed_column[19][0]$_DFF_P_``               other   67      344.6  723.1  slack
``u_fused_lines.delayed_controls[20][3]$_DFF_P_``             other   65      431.2  729.7  slack
``u_fused_lines.delayed_controls[20][5]$_DFF_P_``             other   65      306.5  759.2  slack
``u_fused_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``  other   61      232.9  358.3  slack
``u_fused_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``       other   79      392.8  412.2  slack
``u_fused_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``       other   62      337.3  393.3  slack
``u_fused_lines.s19_forwarded[0]$_DFF_P_``                    other   65      355.4  743.4  slack
``u_fused_lines.s19_forwarded[1]$_DFF_P_``                    other   65      341.4  744.8  slack
``u_motion.s13_left_distance[1]$_SDFF_PP0_``                  column  51      329.6  421.0  slack
``u_motion.s15_motion_shift[0]$_DFF_P_``                      other   37      96.8   628.9  no reset
``u_motion.s15_motion_shift[1]$_DFF_P_``                      other   48      113.9  629.4  no reset
``u_motion.s17_weight[2]$_DFF_P_``                            other   34      72.8   236.0  no reset
``u_raw_lines.port[0].u_port.even.queued[0]$_SDFFE_PP0P_``    other   46      226.2  337.5  slack
``u_raw_lines.port[1].u_port.odd.waiting$_SDFF_PP0_``         other   81      375.9  374.0  slack
``u_raw_lines.port[2].u_port.even.queued[0]$_SDFFE_PP0P_``    other   72      278.8  374.5  slack
``u_raw_lines.port[3].u_port.odd.waiting$_SDFF_PP0_``         other   81      458.5  444.9  slack
``u_raw_lines.port[4].u_port.even.queued[0]$_SDFFE_PP0P_``    other   52      314.8  441.8  slack
``u_raw_lines.port[5].u_port.odd.waiting$_SDFF_PP0_``         other   59      336.6  419.9  slack
``u_raw_lines.s7_column[0]$_DFF_P_``                          column  92      243.3  669.3  slack
``u_raw_lines.s7_forwarded[0]$_DFF_P_``                       other   67      377.7  747.5  slack
``u_raw_lines.s7_forwarded[1]$_DFF_P_``                       other   67      219.0  709.5  no reset
``u_raw_lines.s7_forwarded[2]$_DFF_P_``                       other   45      352.7  642.9  slack
``u_raw_lines.s8_edges[0]$_DFF_P_``                           other   37      328.4  754.8  slack
``u_raw_lines.s8_edges[2]$_DFF_P_``                           other   39      426.5  626.9  slack
``u_window.s22_span_last$_SDFF_PP0_``                         column  99      309.5  513.8  slack
============================================================  ======  ======  =====  =====  ========

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

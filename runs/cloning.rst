Cloning of high-fanout registers
================================

The cloning stage read ``build/flow/8_place`` and took the registers of the three risk groups
(color phase, column phase and frame settings) whose fanout, counted through buffers and
inverters, is above 32 and whose worst setup slack at placement is under 222 ps. Because the copies share the data input, whose net then
spans every cluster, a register also needs 150 ps of setup slack at that input.
The loads of each were split by location into one cluster per 32 loads, at most 8.
The original keeps the cluster nearest to it, and every other cluster gets a copy that takes
the original's data input, clock and scan enable, stands at the cluster's centroid and drives
that cluster alone. The new nets were then repaired and the placement legalized. Slack is at
SS with placement-estimated parasitics, on the legalized placement both before and after.

Setup WNS went from -34.5 ps to -56.2 ps and TNS from -144.3 ps to -224.4 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

============================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                      risk    fanout  slack  input  copy      fanout after  slack after  input after
============================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_motion.s15_tag$_SDFF_PP0_``               frame   266     174.7  489.2  clone0    32            320.9        364.9
                                                                            clone1    38            280.0        365.1
                                                                            clone2    30            344.3        365.7
                                                                            clone3    36            327.2        366.8
                                                                            clone4    42            361.7        368.3
                                                                            clone5    34            333.0        372.4
                                                                            clone6    32            348.6        375.0
                                                                            original  22            350.1        465.9
``u_raw_lines.s7_column[0]$_DFF_P_``          column  92      169.3  657.8  clone0    33            528.7        525.7
                                                                            clone1    36            259.3        534.1
                                                                            original  23            472.9        631.0
``u_window.s22_span_last$_SDFF_PP0_``         column  99      207.7  389.3  clone0    10            427.1        228.4
                                                                            original  26            252.2        334.4
                                                                            clone2    22            441.5        221.9
                                                                            clone3    41            567.5        331.6
``u_window.s23_left_distance[0]$_SDFF_PP0_``  column  43      92.6   400.6  clone0    13            574.0        259.5
                                                                            original  30            -56.2        357.5
``u_window.s23_left_distance[1]$_SDFF_PP0_``  column  139     85.7   402.0  clone0    45            408.6        256.0
                                                                            original  10            16.6         375.5
                                                                            clone2    33            551.5        288.8
                                                                            clone3    25            207.3        360.8
                                                                            clone4    26            565.5        293.6
``u_window.s23_span_last$_SDFF_PP0_``         column  226     114.6  328.7  clone0    44            116.7        201.6
                                                                            clone1    15            604.8        199.2
                                                                            original  13            102.0        224.2
                                                                            clone3    21            564.4        294.1
                                                                            clone4    16            376.4        195.2
                                                                            clone5    35            422.0        190.2
                                                                            clone6    48            489.4        291.2
                                                                            clone7    34            568.0        290.0
============================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, or their tree also drives a port.

============================================  ======  ======  =====  =====  ======
register                                      risk    fanout  slack  input  reason
============================================  ======  ======  =====  =====  ======
``u_motion.s13_left_distance[1]$_SDFF_PP0_``  column  46      348.1  498.2  slack
============================================  ======  ======  =====  =====  ======

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

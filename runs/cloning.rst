Cloning of high-fanout registers
================================

The cloning stage read ``build/flow_checks/10_repair`` and took the registers of the three risk groups
(color phase, column phase and frame settings) whose fanout, counted through buffers and
inverters, is above 32 and whose worst setup slack at placement is under 222 ps. Because the copies share the data input, whose net then
spans every cluster, a register also needs 150 ps of setup slack at that input.
The loads of each were split by location into one cluster per 32 loads, at most 8.
The original keeps the cluster nearest to it, and every other cluster gets a copy that takes
the original's data input, clock and scan enable, stands at the cluster's centroid and drives
that cluster alone. The new nets were then repaired and the placement legalized. Slack is at
SS with placement-estimated parasitics, on the legalized placement both before and after.

Setup WNS went from -7.3 ps to -7.3 ps and TNS from -7.3 ps to -7.3 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

============================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                                      risk    fanout  slack  input  copy      fanout after  slack after  input after
============================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_motion.s15_tag$_SDFF_PP0_``               frame   266     171.5  208.5  clone0    36            305.7        109.7
                                                                            clone1    36            304.7        109.9
                                                                            clone2    36            326.2        110.2
                                                                            clone3    28            372.9        111.2
                                                                            clone4    42            367.5        112.4
                                                                            clone5    32            369.2        118.3
                                                                            original  34            366.8        121.0
                                                                            clone7    22            381.6        114.9
``u_raw_lines.s7_column[0]$_DFF_P_``          column  92      164.2  758.7  clone0    34            335.2        463.0
                                                                            clone1    35            277.6        471.6
                                                                            original  23            445.2        566.5
``u_window.s22_span_last$_SDFF_PP0_``         column  99      160.1  198.6  original  34            343.6        115.6
                                                                            clone1    17            429.7        110.0
                                                                            clone2    32            580.6        5.2
                                                                            clone3    16            496.2        17.3
``u_window.s23_left_distance[1]$_SDFF_PP0_``  column  123     114.0  181.6  original  41            134.6        177.5
                                                                            clone1    26            552.8        171.9
                                                                            clone2    40            474.0        66.2
                                                                            clone3    16            477.9        78.0
============================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, or their tree also drives a port.

============================================  ======  ======  =====  =====  ===========
register                                      risk    fanout  slack  input  reason     
============================================  ======  ======  =====  =====  ===========
``u_motion.s13_left_distance[1]$_SDFF_PP0_``  column  56      319.0  209.7  slack
``u_window.s23_span_last$_SDFF_PP0_``         column  286     143.9  142.1  input slack
============================================  ======  ======  =====  =====  ===========

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

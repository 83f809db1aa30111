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

Setup WNS went from -64.3 ps to -64.3 ps and TNS from -817.1 ps to -767.8 ps.

Cloned registers
----------------

Fanout is the count of loads, slack the worst setup slack of the paths that start at the
register, and input the worst setup slack at its data input, in picoseconds.

====================================  ======  ======  =====  =====  ========  ============  ===========  ===========
register                              risk    fanout  slack  input  copy      fanout after  slack after  input after
====================================  ======  ======  =====  =====  ========  ============  ===========  ===========
``u_motion.s15_tag$_SDFF_PP0_``       frame   266     107.7  560.8  clone0    36            261.9        452.5
                                                                    clone1    30            321.0        452.9
                                                                    clone2    36            295.1        454.0
                                                                    clone3    34            321.6        456.8
                                                                    clone4    38            394.9        460.8
                                                                    original  32            346.5        466.8
                                                                    clone6    38            361.4        464.6
                                                                    clone7    22            363.0        452.4
``u_raw_lines.s7_column[0]$_DFF_P_``  column  92      201.8  758.5  original  35            348.1        569.3
                                                                    clone1    34            356.7        551.6
                                                                    clone2    23            424.0        495.6
====================================  ======  ======  =====  =====  ========  ============  ===========  ===========

Not cloned
----------

These registers have the fanout but were left alone, because their slack is above the margin,
their data input is short of slack, or their tree also drives a port.

============================================  ======  ======  =====  =====  ======
register                                      risk    fanout  slack  input  reason
============================================  ======  ======  =====  =====  ======
``u_motion.s13_left_distance[1]$_SDFF_PP0_``  column  50      281.7  589.4  slack
``u_window.s22_span_last$_SDFF_PP0_``         column  99      352.5  450.6  slack
``u_window.s23_left_distance[0]$_SDFF_PP0_``  column  54      248.8  520.4  slack
``u_window.s23_left_distance[1]$_SDFF_PP0_``  column  154     241.2  517.4  slack
``u_window.s23_span_last$_SDFF_PP0_``         column  214     234.0  431.7  slack
============================================  ======  ======  =====  =====  ======

Not checked here
----------------

The slack after routing, and hold at FF on the copies, come from the routed database's
reports. Equivalence of the copies is proven by the equivalence check of the netlist.

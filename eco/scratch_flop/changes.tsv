# action	pin or instance	net
# a copy of u_motion.s17_long\[2\]$_DFF_P_ on the spare 1.3 um away takes 3 of its 7 loads; the nearest cell
# of its gate family u_motion.u_clock_gate.u_icg is 2.0 um from the spare
connect	spare_18_SDFHx1_0/D	net12217
drive	spare_18_SDFHx1_0/QN	eco_flop_copy
move	_27203_/A	eco_flop_copy
move	_27205_/C2	eco_flop_copy
move	_27186_/B	eco_flop_copy
clock	spare_18_SDFHx1_0
scan	spare_18_SDFHx1_0

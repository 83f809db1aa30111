# action	pin or instance	net
# a copy of u_motion.s14_short_scaled\[2\]\[0\]$_DFF_P_ on the spare 4.5 um away takes 2 of its 5 loads; the nearest cell
# of its gate family u_motion.u_clock_gate.u_icg is 2.1 um from the spare
connect	spare_34_SDFHx1_0/D	_16185_
drive	spare_34_SDFHx1_0/QN	eco_flop_copy
move	_29814_/A2	eco_flop_copy
move	_29876_/A	eco_flop_copy
clock	spare_34_SDFHx1_0
scan	spare_34_SDFHx1_0

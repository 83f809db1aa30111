# action	pin or instance	net
# a copy of u_motion.s15_difference_sum\[10\]$_DFF_P_ (gate family u_motion.u_clock_gate.u_icg) takes 1 of its 2 loads
connect	spare_55_SDFHx1_0/D	_15508_
drive	spare_55_SDFHx1_0/QN	eco_gate_copy0
move	_29213_/B2	eco_gate_copy0
# a copy of u_motion.s15_difference_sum\[16\]$_DFF_P_ (gate family u_motion.u_clock_gate.u_icg) takes 1 of its 2 loads
connect	spare_55_SDFHx1_1/D	_15583_
drive	spare_55_SDFHx1_1/QN	eco_gate_copy1
move	_29199_/A2	eco_gate_copy1
clock	spare_55_SDFHx1_0
clock	spare_55_SDFHx1_1
scan	spare_55_SDFHx1_0
scan	spare_55_SDFHx1_1

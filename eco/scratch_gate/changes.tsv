# action	pin or instance	net
# a copy of u_window.s24_sites\[2\]\[1\]$_DFF_P_ (gate family u_window.u_clock_gate.u_icg) takes 1 of its 3 loads
connect	spare_31_SDFHx1_0/D	_11455_
drive	spare_31_SDFHx1_0/QN	eco_gate_copy0
move	_25457_/A	eco_gate_copy0
# a copy of u_window.s24_sites\[5\]\[1\]$_DFF_P_ (gate family u_window.u_clock_gate.u_icg) takes 1 of its 3 loads
connect	spare_31_SDFHx1_1/D	_11533_
drive	spare_31_SDFHx1_1/QN	eco_gate_copy1
move	remap7877/A	eco_gate_copy1
clock	spare_31_SDFHx1_0
clock	spare_31_SDFHx1_1
scan	spare_31_SDFHx1_0
scan	spare_31_SDFHx1_1

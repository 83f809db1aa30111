# action	pin or instance	net
# a copy of u_window.s24_active, which has a synchronous reset in its D logic, takes two of its
# four loads; the spare flop is clocked from a leaf and stitched into a clk chain
connect	spare_36_SDFHx1_0/D	_22095_
drive	spare_36_SDFHx1_0/QN	eco_flop_copy
move	_22755_/B	eco_flop_copy
move	_36269_/A	eco_flop_copy
clock	spare_36_SDFHx1_0
scan	spare_36_SDFHx1_0

# action	pin or instance	net
# a copy of u_raw_lines.port\[2\].u_port.write_data\[7\]$_DFFE_PP_ on the spare 1.2 um away takes the inverter in front of u_raw_lines.u_pair1_even.u_macro/wd_in[7]; the
# original shares the clock net of the earliest launch register u_raw_lines.port\[2\].u_port.write_data\[14\]$_DFFE_PP_
connect	spare_54_SDFHx1_0/D	_18781_
drive	spare_54_SDFHx1_0/QN	eco_sram_copy
move	_22586_/A	eco_sram_copy
clock	spare_54_SDFHx1_0
scan	spare_54_SDFHx1_0

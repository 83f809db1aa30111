# action	pin or instance	net
# a copy of u_raw_lines.port\[4\].u_port.write_data\[21\]$_DFFE_PP_ on the spare 1.2 um away takes the inverter in front of u_raw_lines.u_pair2_even.u_macro/wd_in[21]; the
# original shares the clock net of the earliest launch register u_raw_lines.port\[4\].u_port.write_data\[20\]$_DFFE_PP_
connect	spare_13_SDFHx1_1/D	_18883_
drive	spare_13_SDFHx1_1/QN	eco_sram_copy
move	_22764_/A	eco_sram_copy
clock	spare_13_SDFHx1_1
scan	spare_13_SDFHx1_1

# action	pin or instance	net
# a copy of u_raw_lines.port\[4\].u_port.write_enable$_SDFF_PP0_ on the spare 1.1 um away takes the inverter in front of u_raw_lines.u_pair2_even.u_macro/we_in; the
# original shares the clock net of the earliest launch register u_raw_lines.port\[4\].u_port.write_enable$_SDFF_PP0_
connect	spare_44_SDFHx1_0/D	_22089_
drive	spare_44_SDFHx1_0/QN	eco_sram_copy
move	_22774_/A	eco_sram_copy
clock	spare_44_SDFHx1_0
scan	spare_44_SDFHx1_0

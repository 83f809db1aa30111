# spare	serves
spare_44_SDFHx1_0	u_raw_lines.port\[4\].u_port.write_enable$_SDFF_PP0_

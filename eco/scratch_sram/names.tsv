# spare	serves
spare_13_SDFHx1_1	u_raw_lines.port\[4\].u_port.write_data\[21\]$_DFFE_PP_

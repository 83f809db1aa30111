# spare	serves
spare_54_SDFHx1_0	u_raw_lines.port\[2\].u_port.write_data\[7\]$_DFFE_PP_

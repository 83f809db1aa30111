# spare	serves
spare_31_SDFHx1_0	u_window.s24_sites\[2\]\[1\]$_DFF_P_
spare_31_SDFHx1_1	u_window.s24_sites\[5\]\[1\]$_DFF_P_

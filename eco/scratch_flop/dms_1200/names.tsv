# spare	serves
spare_34_SDFHx1_0	u_motion.s14_short_scaled\[2\]\[0\]$_DFF_P_

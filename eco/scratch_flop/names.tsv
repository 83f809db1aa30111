# spare	serves
spare_18_SDFHx1_0	u_motion.s17_long\[2\]$_DFF_P_

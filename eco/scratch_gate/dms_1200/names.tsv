# spare	serves
spare_55_SDFHx1_0	u_motion.s15_difference_sum\[10\]$_DFF_P_
spare_55_SDFHx1_1	u_motion.s15_difference_sum\[16\]$_DFF_P_

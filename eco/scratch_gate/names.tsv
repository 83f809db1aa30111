# spare	serves
spare_19_SDFHx1_0	u_motion.s15_difference_sum\[2\]$_DFF_P_
spare_19_SDFHx1_1	u_motion.s15_difference_sum\[4\]$_DFF_P_

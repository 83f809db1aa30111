# spare	serves
spare_36_SDFHx1_0	u_window.s24_active$_SDFF_PP0_

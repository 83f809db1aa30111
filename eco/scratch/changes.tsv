# action	pin or instance	net
# _18050_ drives 6 loads with 635.2 ps of setup slack at SS; its spare buffer takes 3
connect	spare_06_BUFx8_0/A	_18050_
drive	spare_06_BUFx8_0/Y	eco_scratch_split
move	_32762_/A3	eco_scratch_split
move	_32762_/A2	eco_scratch_split
move	_33487_/A3	eco_scratch_split
# u_direction.s25_sites\[14\]\[7\]$_DFF_P_/D holds 17.4 ps at FF and 752.7 ps of setup at SS
connect	spare_27_HB4xp67_0/A	_10372_
drive	spare_27_HB4xp67_0/Y	eco_scratch_hold
move	u_direction.s25_sites\[14\]\[7\]$_DFF_P_/D	eco_scratch_hold

# action	pin or instance	net
# _11510_ drives 6 loads with 587.5 ps of setup slack at SS; its spare buffer takes 3
connect	spare_38_BUFx8_0/A	_11510_
drive	spare_38_BUFx8_0/Y	eco_scratch_split
move	_26429_/A1	eco_scratch_split
move	_26504_/A3	eco_scratch_split
move	_26504_/A2	eco_scratch_split
# u_in.s4_position\[2\]$_DFF_P_/D holds 16.9 ps at FF and 699.1 ps of setup at SS
connect	spare_61_HB4xp67_0/A	_19772_
drive	spare_61_HB4xp67_0/Y	eco_scratch_hold
move	u_in.s4_position\[2\]$_DFF_P_/D	eco_scratch_hold

# action	pin or instance	net
# _18581_ drives 6 loads with 653.6 ps of setup slack at SS; its spare buffer takes 3
connect	spare_50_BUFx4_0/A	_18581_
drive	spare_50_BUFx4_0/Y	eco_scratch_split
move	_33057_/A3	eco_scratch_split
move	_33057_/A2	eco_scratch_split
move	_33936_/A3	eco_scratch_split
# u_raw_lines.s7_forward_word2\[7\]$_DFF_P_/D holds 17.7 ps at FF and 747.4 ps of setup at SS
connect	spare_12_HB4xp67_0/A	_17679_
drive	spare_12_HB4xp67_0/Y	eco_scratch_hold
move	u_raw_lines.s7_forward_word2\[7\]$_DFF_P_/D	eco_scratch_hold

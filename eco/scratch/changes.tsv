# action	pin or instance	net
# _13909_ drives 6 loads with 589.0 ps of setup slack at SS; its spare buffer takes 3
connect	spare_52_BUFx8_0/A	_13909_
drive	spare_52_BUFx8_0/Y	eco_scratch_split
move	remap7285/A	eco_scratch_split
move	_28625_/A	eco_scratch_split
move	_28592_/A	eco_scratch_split
# u_raw_lines.s7_forward_word0\[11\]$_DFF_P_/D holds 20.0 ps at FF and 720.4 ps of setup at SS
connect	spare_04_HB4xp67_0/A	_17470_
drive	spare_04_HB4xp67_0/Y	eco_scratch_hold
move	u_raw_lines.s7_forward_word0\[11\]$_DFF_P_/D	eco_scratch_hold

# action	pin or instance	net
# _13345_ drives 12 loads with 585.6 ps of setup slack at SS; its spare buffer takes 3
connect	spare_36_BUFx8_0/A	_13345_
drive	spare_36_BUFx8_0/Y	eco_scratch_split
move	_28334_/B2	eco_scratch_split
move	_27980_/A3	eco_scratch_split
move	_28828_/B1	eco_scratch_split
# u_fused_lines.delayed_column\[12\]\[3\]$_DFF_P_/D holds 21.3 ps at FF and 760.1 ps of setup at SS
connect	spare_17_HB2xp67_0/A	_17038_
drive	spare_17_HB2xp67_0/Y	eco_scratch_hold
move	u_fused_lines.delayed_column\[12\]\[3\]$_DFF_P_/D	eco_scratch_hold

# spare	serves
spare_36_BUFx8_0	_13345_
spare_17_HB2xp67_0	_17038_

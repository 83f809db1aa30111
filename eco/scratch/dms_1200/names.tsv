# spare	serves
spare_38_BUFx8_0	_11510_
spare_61_HB4xp67_0	_19772_

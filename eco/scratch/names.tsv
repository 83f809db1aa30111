# spare	serves
spare_06_BUFx8_0	_18050_
spare_27_HB4xp67_0	_10372_

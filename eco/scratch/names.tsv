# spare	serves
spare_52_BUFx8_0	_13909_
spare_04_HB4xp67_0	_17470_

# spare	serves
spare_50_BUFx4_0	_18581_
spare_12_HB4xp67_0	_17679_

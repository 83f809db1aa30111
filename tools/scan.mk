# simulator call of the scan shift check; scripts/scan.mk includes this file

SIM_TOOL = poppy
SCAN_SIM_THREADS = 4

# the cell models from Liberty carry no timescale, so one is given for every file
scan_sim_run = $(SIM_TOOL) sim $(1) --top $(2) --seed 1 --threads $(SCAN_SIM_THREADS) \
	--build-threads $(SCAN_SIM_THREADS) --timescale 1ns/1ps $(3)

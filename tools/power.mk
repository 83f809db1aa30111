# simulator and layout program calls of the power runs; scripts/power.mk includes this file

POWER_SIM_TOOL = poppy
POWER_SIM_THREADS = 4
POWER_THREADS = 4

# Two-state build of the power harness, which writes its activity as SAIF from $dumpvars on. Only
# the block's own nets are traced, since each cell pin takes its net's activity; tracing the cell
# models as well made a run three times slower. Files, top module, build folder.
POWER_TRACE_CONFIG = $(TOOLS_DIR)power_trace.vlt
power_sim_build = $(POWER_SIM_TOOL) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal \
	--timescale 1ns/1ps -j $(POWER_SIM_THREADS) --threads 1 --top-module $(2) -Mdir $(3) -o $(2) \
	$(POWER_TRACE_CONFIG) $(1)

# power of a routed layout, in OpenROAD
POWER_TABLE_RUN = $(VIEW_TOOL) -no_init -no_splash -threads $(POWER_THREADS) -exit

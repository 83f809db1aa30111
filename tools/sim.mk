# simulator invocations for the project's own checks; scripts/checks.mk includes this file

SIM_TOOL = poppy
SIM_VERSION = $(SIM_TOOL) --version

# four-state run from an all-X start: sources, top module, plusargs
sim_run = $(SIM_TOOL) sim $(1) --top $(2) --seed 1 $(3)


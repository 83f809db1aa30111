# speed grade: the level that is built, its core period in ps and its build folder; the grade
# dms is built in build/ and every other grade in a folder of its own under it
GRADE ?= dms
GRADE_PERIOD.dms = 888.9
GRADE_PERIOD.dms_1200 = 833.3
GRADE_PERIOD.dms_w = 888.9
export CORE_PERIOD = $(or $(GRADE_PERIOD.$(GRADE)),$(error no core period for the grade $(GRADE)))
GRADE_BUILD = build$(if $(filter-out dms,$(GRADE)),/$(GRADE))

# run
export THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# synthesis
export DESIGN_TOP = dms
export SYNTH_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc

# floorplan
export FP_UTILIZATION = 0.53
export FP_ASPECT = 1.5
export FP_CORE_MARGIN = 1.08
export FP_MACRO_MASTER = fakeram7_2048x39
export FP_MACRO_HALO = 2.0
export FP_PAIR_GAP = 2.0
export FP_REGION_WEIGHTS = west:1 raw0:1 raw1:1 raw2:1 motion:3 fused0:1 fused1:1 east:4
export FP_MIN_BAND = 8.0
export FP_UTILIZATION_TOLERANCE = 0.02
# outline frozen at RTL freeze (die 270.108 x 180.090 um); later netlists are placed in it and
# report the utilization that it gives them
export FP_DIE_HEIGHT = 180.09

# pins
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PIN_PITCH = 0.96

# taps and ties
export TAP_MASTER = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export TIE_SEPARATION = 0.5

# power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_STRAP_WIDTH = 1.6
export PDN_STRAP_SPACING = 1.6
export PDN_STRAP_PITCH = 20.0
export PDN_STRAP_MIN_SPACING = 0.5
export PDN_MACRO_STRAPS = 2
export PDN_M8_PITCH = 24.0
export PDN_CUT_PITCH = 0.114
export PDN_V1_TRACK_OFFSET = 0.045
export PDN_V1_END_KEEPOUT = 0.016
export PDN_M2_END_CAP = 0.010

# scan
export SCAN_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_CHAINS = 16
export SCAN_RING_CHAIN = 15

# routing layers
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M6-M7
# clock wire estimate per um (kohm, fF): the platform's M6 at twice the width, which the trunk and
# spines take, so half its 11.9 ohm/um
export CLOCK_WIRE_RC = 5.93e-3 1.76e-1
export SUPPLY_LAYERS = M8 M9

# placement
export PLACE_DENSITY = 0.65
export PLACE_SEED = 1

# spare cells for metal-only changes: groups placed after global placement, within SPARE_COVER of
# every register and at least SPARE_RESERVE_GROUPS within SPARE_RESERVE_DISTANCE of the ranks
# that the next functional change is expected to touch; both distances keep 3 to 4 um in hand
# against the spare report's 25 and 40 um, since legalization and repair still move the registers
export SPARE_PREFIX = spare_
# the mix follows what release 1.3's change drew: AOI22 and OAI22 twice, one XNOR2 for compares,
# no XOR2 (never drawn), and the adder kept for an arithmetic change
export SPARE_CELLS = INVx2_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1 BUFx8_ASAP7_75t_L:1 \
	NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 AOI22x1_ASAP7_75t_L:2 OAI22x1_ASAP7_75t_L:2 \
	XNOR2x1_ASAP7_75t_L:1 FAx1_ASAP7_75t_L:1 HB2xp67_ASAP7_75t_L:1 \
	HB4xp67_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:2 ICGx1_ASAP7_75t_L:1
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_REGION_GROUPS = 4
export SPARE_BAND_GROUPS = 6
export SPARE_COVER = 22
export SPARE_RESERVE_RANKS = u_vresample.s10 u_vresample.s11 u_motion.s15 u_motion.s16 u_motion.s17
export SPARE_RESERVE_GROUPS = 8
export SPARE_RESERVE_DISTANCE = 36
export SPARE_CLEARANCE_SITES = 3
export SPARE_GROUP_WIDTH = 3.6
export SPARE_ROUNDS = 4

# clock tree: a root buffer at the pin, one trunk buffer for each group of spines whose units
# exchange data (the east strip alone, since its seven spine buffers on the fused pairs' trunk
# left that trunk's far branches 30 ps late), spine buffers down each channel and strip, and
# clock gates copied for each run of registers, which they drive directly; the ring clock keeps
# the tree builder's tree with its ungated registers on one matched buffer
export CTS_SPINE_NAMES = west raw0 raw1 raw2 motion fused0 fused1 east
export CTS_TRUNK_GROUPS = west,raw0 raw1,raw2,motion fused0,fused1 east
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CTS_SPINE_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_SPINE_FANOUT = 20
export CTS_SPINE_SEGMENTS = 3
export CTS_GATE_MIN_SINKS = 1
# the gates are the smallest masters that keep a run's slew near ICGx5's: against ICGx5 they take
# 0.18 mW less of the clock cells on the workload, with the same matched delays
export CTS_NARROW_GATE = ICGx3_ASAP7_75t_L
export CTS_NARROW_RUN = 10
# the wide regions could take the 2.592 um ICGx8DC, but its 5.75 fF clock pin, against 2.13 fF,
# loaded the spines until their gates came up to 130 ps late (run r44)
export CTS_WIDE_GATE = ICGx4_ASAP7_75t_L
export CTS_WIDE_RUN = 16
export CTS_WIDE_SPINES = motion east
export CTS_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export CTS_MATCH_BUFFER = BUFx4_ASAP7_75t_L
# delay cells with their delay in ps at SS as placed: the gate-level cells are matched within
# each spine buffer's group on the placement's estimate, the spine buffers on the global routes;
# a delay cell at the end of a long trunk branch takes 25 to 35 ps whatever its size, because the
# branch's slew sets it, so no finer step was found (run r49)
export CTS_DELAY_CELLS = BUFx2_ASAP7_75t_L:26 BUFx3_ASAP7_75t_L:22
export CTS_SPINE_DELAY_CELLS = BUFx4_ASAP7_75t_L:30 BUFx3_ASAP7_75t_L:26
export CTS_BALANCE_TOLERANCE = 8
export CTS_SPINE_PERCENTILE = 100
export CTS_GATE_PERCENTILE = 90
export CTS_BALANCE_ROUNDS = 3
# each SRAM's clock gate drives the macro's 25 fF clock pin from the band above it
export CTS_MACRO_GATE = ICGx5_ASAP7_75t_L
export CTS_MACRO_FEED = BUFx2_ASAP7_75t_L
export CTS_TRUNK_WIDTH = *2
export CTS_TRUNK_SPACING = *2
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_MAX_SKEW = 30
# hold into the SRAMs at FF that the flow keeps before it takes a gate's clock from the root net
# instead of its trunk; sign-off asks for 10 ps, and the routed block reads a few ps less
export MACRO_HOLD_MARGIN = 15

# timing repair behind the tree; setup keeps 30 ps in hand, because the spread of the clock
# between the units' gated branches moves by about 25 ps from one placement to the next, and
# hold keeps 14 ps so that the routed block holds at least 10 ps at FF, since flat timing of
# the chip reads hold inside a block a few ps worse than the block alone
export SETUP_MARGIN = 30
export HOLD_MARGIN = 14
export RESET_DELAY_CELLS = 2

# global route: share of each layer's tracks held back
export ROUTE_ADJUSTMENTS = M2:0.1 M3-M7:0.2

# fill
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# routing: a cut that the router leaves against the grid's via rows moves its cell, in up to
# ROUTE_DRC_ROUNDS rounds of ROUTE_NUDGE_SITES sites times the round
export ROUTE_DRC_ROUNDS = 4
export ROUTE_NUDGE_SITES = 4

# routed ECO
export ECO_HOLD_MARGIN = 13

# power recovery on the routed design: cells are downsized, and SLVT cells take their LVT twins,
# only where every path through them keeps RECOVER_GUARD_BAND of the period at SS, the budget of a
# later metal-only change; the cells keep RECOVER_ROUTE_MARGIN ps more for the nets that are routed
# again, and a change that takes a hold at FF under RECOVER_HOLD_MARGIN is taken back; holds that the
# rerouted nets' coupling moves are left to the routed repair
export RECOVER_GUARD_BAND = 0.05
export RECOVER_ROUTE_MARGIN = 20
export RECOVER_HOLD_MARGIN = 10
export RECOVER_HOLD_RESERVE = 20
export RECOVER_HOLD_TOLERANCE = 0.5
export RECOVER_SIZE_ROUNDS = 3

# the wide-word derivative keeps the settings above except for its own floorplan, grid, clock tree
# and recovery margin
ifeq ($(GRADE),dms_w)
include $(dir $(lastword $(MAKEFILE_LIST)))settings_dms_w.mk
endif

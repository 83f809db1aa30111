# floorplan of the wide-word derivative: ten 256x256 macros in two rows of five columns that abut
# north to south, raw lines in the three western columns and fused lines in the two eastern ones;
# each column names its south and then its north macro, and R0 faces its pins west, MY east
export FP_KIND = rows
export FP_MACRO_MASTER = fakeram7_256x256
export FP_COLUMNS = raw0,raw1 raw2,raw3 raw4,raw5 fused0,fused1 fused2,fused3
# the raw columns face west, each toward a channel of its own, and the fused columns face each other
# across ch4: at global route of the placement that left less overflow, fewer hot gcells and shorter
# buses than fused columns that face west or east (runs w1 to w3)
export FP_COLUMN_ORIENTS = R0 R0 R0 MY R0
# the north row stands two M4 pitches above the south one, because the kit keeps wide metal 72 nm
# from any metal: where the rows abutted, the north macro's lowest pin (rd_out[0]) lay 48 nm from
# the south macro's M4 obstruction (run r80), and one pitch apart the two obstructions did (r81a)
export FP_ROW_GAP = 0.096
# the gaps west to east: the west strip, the four channels between columns and the east strip, by
# the placed logic of each in run w2
export FP_REGION_WEIGHTS = west:1 ch1:1 ch2:1 ch3:2 ch4:1.75 east:2.25
# outline frozen at the derivative's RTL freeze (die 255.528 x 170.370 um, the least 3:2 outline
# that holds the rows); later netlists are placed in it and report the utilization that it gives them
export FP_DIE_HEIGHT = 170.37

# power grid: the ring in the die's 1.08 um margin that joins the channels' and macros' straps,
# 40 nm inside the die edge and 0.2 um outside the core, so the rails' stacks at the core's edge
# keep their spacing to it
export PDN_RING_WIDTH = 0.36
export PDN_RING_SPACING = 0.12
export PDN_RING_OFFSET = 0.2
# two strap pairs in the east strip and in ch3: with one pair at its centre the static drop on VSS
# reached 3.35% against 3% at the east strip's east edge, 5.4 um from the pair (run r81), and with
# two there 3.34% in ch3, where a trunk buffer and a repair buffer shared one rail 4 um east of its
# VSS strap (r82); a pitch of 7 um gives the 16.8 um east strip and the 14.9 um ch3 two pairs each
# and leaves each narrower region its one
export PDN_STRAP_PITCH = 7.0

# clock tree: no band runs along the north edge, so the root stands at the top of ch3 below the clk
# pin, a second root buffer at mid-height below it drives the trunk buffers over the macros on M6
# and M7, and the spines run down the channels. Each channel has a trunk of its own: with the west
# strip and ch1 on one trunk, and ch2 and ch3 on another, a BUFx24 drove 15 to 18 spine buffers
# across a macro column and their means spread over 31 and 46 ps at global route, against 8 ps on
# the single-channel trunks. Each channel holds one step of the data flow (binning and the first
# raw column, the other two raw columns, motion and blend, the fused lines, the demosaic).
export CTS_SPINE_NAMES = west ch1 ch2 ch3 ch4 east
export CTS_TRUNK_GROUPS = west ch1 ch2 ch3 ch4 east
# every channel here is 7.5 um wide or more between the halos; the three wide ones take the wide gate
export CTS_WIDE_SPINES = ch3 ch4 east

# power recovery: the nets that the stage routes again moved its worst setup by 23.8 ps, from 64.5 ps
# in the stage to 40.7 ps once extracted, on a path of eleven changed cells in the raw lines (run
# r82a), so the cells keep 30 ps for the reroute instead of 20
export RECOVER_ROUTE_MARGIN = 30

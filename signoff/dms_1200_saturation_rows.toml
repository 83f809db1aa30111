include = ["signoff/dms_1200.limits.toml", "signoff/implementation.toml"]
design = "build/eco/saturation_rows/design_1200.json"
patience = 3

# release 1.3: the saturation flag over the resampler's rows, on metal only over the base layers
# of release 1.2. make eco-source writes the design file into the patched copy, and make eco
# ECO=saturation_rows synthesizes the copy, maps the change onto spares and routes it.
[files]
synth = "build/dms_1200/eco_synth/saturation_rows/flow/1_synth/dms.v"
def = "build/dms_1200/flow/eco/saturation_rows/dms.def"
gds = "build/dms_1200/flow/eco/saturation_rows/dms.gds"

# the start is the ECO's copy of the base's final DEF, whose checksum the ECO stage checks
[frozen]
start = "build/dms_1200/flow/eco/saturation_rows/base.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell, fill included, keeps its master and place, and the ports, pins and outline stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the constraints take the core period of the grade, in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833.3" }

# the locked bench prints the throughput figures only for the run named workload, which reads
# the root's case; make eco-source checks that the copy's model writes exactly that case
[power]
workload = "test=workload"

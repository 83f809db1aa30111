include = ["signoff/dms_1200.limits.toml", "signoff/implementation.toml"]
design = "design_1200.json"
patience = 3

[[macro]]
name = "fakeram7_2048x39"

# the ECO's name, the folder that holds eco/NAME, and the base's flow folder; -D eco=NAME
[vars]
eco = "scratch"
root = "build/dms_1200/flow"
base = "build/dms_1200/flow"

[files]
synth = "$base/1_synth/dms.v"
def = "$root/eco/$eco/dms.def"
gds = "$root/eco/$eco/dms.gds"

# the start is the ECO's copy of the base's final DEF, whose checksum the ECO stage checks
[frozen]
start = "$root/eco/$eco/base.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell, fill included, keeps its master and place, and the pins and outline stay"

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

[power]
workload = "test=workload"

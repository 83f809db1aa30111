include = ["signoff/dms.limits.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 3

[[macro]]
name = "fakeram7_2048x39"

# the folder that holds eco/scratch and the base's flow folder
[vars]
eco = "scratch"
root = "build/flow"
base = "build/flow"

[files]
synth = "$base/1_synth/dms.v"
def = "$root/eco/$eco/dms.def"
gds = "$root/eco/$eco/dms.gds"

# the start is the ECO's copy of the base's final DEF, whose checksum the ECO stage checks
[frozen]
start = "$root/eco/$eco/base.def"
keep = ["logic", "base_layers", "pins", "pin_order", "outline"]
reason = "the scratch patch of the ECO stage changes wires only and keeps the function: its spare buffer and delay cell only buffer existing nets"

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
vars = { CORE_PERIOD = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "888.9" }

[power]
workload = "test=workload"

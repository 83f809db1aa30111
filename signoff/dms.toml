include = ["signoff/dms.limits.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 3

[[macro]]
name = "fakeram7_2048x39"

[files]
synth = "build/flow/1_synth/dms.v"
def = "build/flow/final/dms.def"
gds = "build/flow/final/dms.gds"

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

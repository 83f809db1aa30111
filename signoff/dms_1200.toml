include = ["signoff/dms_1200.limits.toml", "signoff/implementation.toml"]
design = "design_1200.json"
patience = 3

[[macro]]
name = "fakeram7_2048x39"

[files]
synth = "build/dms_1200/flow/1_synth/dms.v"
def = "build/dms_1200/flow/final/dms.def"
gds = "build/dms_1200/flow/final/dms.gds"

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

include = ["signoff/dms_w.limits.toml", "signoff/implementation.toml"]
design = "design_w.json"
patience = 3

[files]
synth = "build/dms_w/flow/1_synth/dms.v"
def = "build/dms_w/flow/final/dms.def"
gds = "build/dms_w/flow/final/dms.gds"

# the kit's own model of this macro ORs each write into the stored word
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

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

# the derivative's own cases, beside the twelve runs of the design file, which hold the most
# runs that a bench may have
[[extra_bench]]
top = "dms_tb"
files = [
  "tb/models/ICGx1_ASAP7_75t_L.sv",
  "tb/models/OR2x2_ASAP7_75t_L.sv",
  "tb/models/AND2x2_ASAP7_75t_L.sv",
  "tb/models/INVx1_ASAP7_75t_L.sv",
  "sim/fakeram7_256x256.sv",
  "tb/dms_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=wide_long_lines", "+test=wide_gaps", "+test=wide_short_lines", "+test=wide_odd_lines"]

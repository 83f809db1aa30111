# Landrail-DMS demosaic block, 1.2 GHz speed grade: the specification's limits, locked.
# Same RTL, outline and pins as the 1.125 GHz grade (dms.limits.toml); the core clock is faster.
# The implementation's configuration (signoff/dms_1200.toml) includes this file.

kind = "block"
kit = "asap7"
cells = 56000                   # ceiling: twice the planned 28,000 placed cells at N_GREEN 9

[limits]
ir_drop_pct = 3.0               # static drop per rail, with the SRAM power below

[routing]
top_layer = "M7"                # signals and clocks on M1 to M7
top_supply_layer = "M9"         # power straps on M8 and M9

[power]
macro_mw.fakeram7_2048x39 = 2.67 # 2.5 mW per macro at 1.125 GHz, scaled to 1.2 GHz accesses

# Clocks. Mode func: core 1.2 GHz, ring 100 MHz, asynchronous.
# Mode shift: scan shift at 250 MHz on every clock.
# Setup uncertainty is 3% of each period; hold uncertainty is 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Port budgets, counted from the mean clock arrival at the registers. The outside
# delays are those of the neighbours and stay as in the 1.125 GHz grade.
[[timing.port]]
name = "in_*"                   # west pixel port; the front end abuts
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "out_*"                  # east pixel port
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_*"                 # configuration ring, north edge
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"                      # scan shift: half the shift period outside the block
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"                      # every port, every mode
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput: one pixel per cycle on sustained full-width lines, and the
# fixed port-to-port latency, both printed by the bench's workload run.
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"   # at most 44, and exactly that of the 1.125 GHz grade,
min = 31                          # so that either grade drops into the chip unchanged
max = 31

# Outline, the same as the 1.125 GHz grade: 270.108 x 180.090 um.
[[goal]]
figure = "die_area_um2"
min = 48643.0
max = 48644.5

[[goal]]
figure = "die_width_um"
min = 270.10
max = 270.12

# Landrail-DMS derivative with wide-word line memories: the specification's limits, locked.
# Same ports, clocks, modes and port budgets as the 1.125 GHz block (dms.limits.toml);
# ten 256x256 SRAM macros and an outline of its own.
# The implementation's configuration (signoff/dms_w.toml) includes this file.

kind = "block"
kit = "asap7"
cells = 72000                   # ceiling: twice the planned 36,000 placed cells with spares

[limits]
ir_drop_pct = 3.0               # static drop per rail, with 2.5 mW per SRAM macro

[routing]
top_layer = "M7"                # signals and clocks on M1 to M7
top_supply_layer = "M9"         # power straps on M8 and M9

[power]
macro_mw.fakeram7_256x256 = 2.5 # each 256x256 SRAM macro, added for IR drop

# Clocks. Mode func: core 1.125 GHz, ring 100 MHz, asynchronous.
# Mode shift: scan shift at 250 MHz on every clock.
# Setup uncertainty is 3% of each period; hold uncertainty is 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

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

# Port budgets, counted from the mean clock arrival at the registers.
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
figure = "bench_latency_cycles"   # at most 44, and exactly the released block's,
min = 31                          # so that the derivative drops into its place
max = 31

# Outline: 3:2 with the long side east-west at 53% utilization of the placeable
# core, as the 1.125 GHz block; it joins here at the derivative's RTL freeze.

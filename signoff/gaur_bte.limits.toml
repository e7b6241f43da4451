# Gaur-BTE targets, from the statement of work. Held by the lock: the
# implementation's own settings go in signoff/gaur_bte.toml, which includes this.
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                  # planned size; the size check allows 1.5 times it

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the top

# Core/fabric clock: 140 MHz at slow (1.08 V, 125 C), hold also at fast.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

# Scan shift clock: 25 MHz on the same clock port.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Functional port budgets, by edge.
[[timing.port]]
name = "rt_*"                  # router crossbar, east
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mc_*"                  # memory controller, south
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pb_*"                  # processor bridge, west (far side of the die)
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ahb_*", "irq_*"]      # AHB-Lite and interrupts, north
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # clock, reset and test ports: the tightest budget
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # every port in scan shift: a quarter of the shift period
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput, from the workload run of the testbench.
[[goal]]
figure = "bench_request_interval_cycles"   # FIGURE request_interval_cycles: cycles per accepted request in a back-to-back burst
max = 1.0

[[goal]]
figure = "bench_block_interval_cycles"     # FIGURE block_interval_cycles: cycles per injected 64-byte block message in a sustained stream
max = 9.0

# Outline, fixed at RTL freeze for both revisions: 49% utilization of the base
# at 1.4:1 with the keep-out gives a die of 2,055.84 x 1,470.42 um.
[[goal]]
figure = "die_area_um2"
max = 3022949

# Ledger-MLPB, the specification's limits
kind = "block"
kit = "asap7"

# planned size 48,000 cells; a ceiling at twice that, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, counted for static IR drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# operand port, north edge, router one hop away
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# partial-sum read and write ports, south edge
[[timing.port]]
name = ["psr_*", "psw_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# register ring, east edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# any other port in func mode takes the operand port's budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# test access runs at the ring's rate, so every port takes the ring's budget in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# workload throughput, cycles per pass per unit of model width
[[goal]]
figure = "bench_cycles_per_width"
max = 25.0

# outline fixed at RTL freeze: die 241.92 x 122.04 um (core 239.76 x 119.88 um at 2:1, 53% utilization)
[[goal]]
figure = "die_area_um2"
min = 29523.0
max = 29525.0

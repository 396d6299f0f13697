# msu: the unit, sixteen msu_tile macros under the control top
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 8,000 cells, tiles not counted
cells = 16000

# The unit's share of the 3% static drop per rail, from its pins to the tile pins
[limits]
ir_drop_pct = 1.0

# Unit routes signals to M7, with M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func", "capture"]
period_ns = 1.8
uncertainty_ns = [0.008, 0.027]

# Core clock in functional and at-speed capture modes, 1.11 GHz
[[timing.clock]]
name = "*"
modes = ["func", "capture"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

# Every clock in scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite slave, 720 ps inside the unit on each side of an 1,800 ps cycle
[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.08]
output_ns = [0.0, 1.08]

# Reset, 405 ps inside the unit
[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [0.0, 0.495]

# Interrupt, 450 ps inside the unit
[[timing.port]]
name = "irq"
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

# Operand bits per pass, accepted from 11 to 44
[[goal]]
figure = "bench_bits_per_pass"
min = 11
max = 44

# One squaring per 2 * 1056 / b + 4 core cycles at most (100 at b = 22)
[[goal]]
figure = "squaring_cycles_over_bound"
value = "bench_cycles_per_squaring - (2112 / bench_bits_per_pass + 4)"
max = 0

# Unit outline fixed at RTL freeze, 123.984 x 487.350 um, sixteen tiles over the control region
[[goal]]
figure = "die_area_um2"
max = 60423.7

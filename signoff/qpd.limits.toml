# Belinda-QPD limits

kind = "block"
kit = "asap7"

# Planned size ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 1.5

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Pixel interface
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Depth interface
[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Steady-state throughput
[[goal]]
figure = "bench_clocks_per_point"
max = 4.0

# Frozen outline
# 232.092 x 165.78 um, a 1.4:1 die sized at RTL freeze for 56% starting
# utilization of the core by the synthesized cells and the ten macros.
[[goal]]
figure = "die_area_um2"
min = 38470
max = 38480

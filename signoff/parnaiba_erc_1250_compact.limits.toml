# Parnaiba-ERC sign-off limits, 1.25 GHz grade, compact derivative: release 2.2's function, ports and pin
# order in an outline 15% smaller

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"

# Static drop at SS with 3 mW for each SRAM at full rate at 1.125 GHz, scaled to 1.25 GHz
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.34

# Clocks in functional mode: core at 1.25 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# AXI4 fill master, north edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Output stream, south edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Reference bus, west to east
[[timing.port]]
name = ["ref_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["ref_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# APB, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput on the workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 0.8

# Outline of the compact derivative: at most 85% of release 2.2's 42,037.1 um2 (275.076 x 152.820 um),
# at the same 1.8:1 shape, long side east-west, so that it fits the SoC's smaller place for each instance
[[goal]]
figure = "die_area_um2"
min = 35600.0
max = 35731.0

# Energy per output sample on the workload at 1.25 GHz, in pJ: no worse than release 2.2's 86.3 pJ
# (91.96 mW at 0.8525 samples per cycle), with 2% for the new layout
[[goal]]
figure = "energy_per_sample_pj"
value = "power_mw / (1.25 * bench_samples_per_cycle)"
max = 88.0

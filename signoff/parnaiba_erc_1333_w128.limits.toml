# Parnaiba-ERC sign-off limits, 1.333 GHz grade of the wide-memory derivative: release 4.0's function,
# outline, pins and eight 256 x 128 SRAMs, with the core clock at 750 ps

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"

# Static drop at SS with 3 mW for each 64-bit SRAM at full rate at 1.125 GHz, scaled to 1.333 GHz (3.56 mW),
# and to the 128-bit word: 7.12 mW for each 256 x 128 SRAM, 56.96 mW for the whole tile cache
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 7.12

# Clocks in functional mode: core at 1.333 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.750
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

# Port budgets in absolute time, as in every grade: the wires outside the block do not get faster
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

# Outline of release 4.0 and 3.0, which the grade keeps with its pins (a drop-in for the SoC's place of each
# instance): 253.476 x 140.940 um
[[goal]]
figure = "die_area_um2"
min = 35600.0
max = 35731.0

# Energy per output sample on the workload at 1.333 GHz, in pJ: the wide-memory derivative's bound of 85.7 pJ
# (release 4.0: 78.9 pJ at 1.25 GHz), so that the faster clock is paid for within it
[[goal]]
figure = "energy_per_sample_pj"
value = "power_mw * 0.75 / bench_samples_per_cycle"
max = 85.7

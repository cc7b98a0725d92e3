# Quilotoa-HMP hint mapper: the specification's limits for the flat block.
kind = "block"
kit = "asap7"

# The size bar allows 1.5 times this count of synthesized cells. The first
# estimate was about 50,000 cells; the first synthesis with four lanes counted
# about 104,000, and the planned size follows that count.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Each field and node SRAM is taken at 4 mW.
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_128x64 = 4.0

# Functional mode: core clock and the AXI4-Lite clock divided from it by two.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

# Scan shift mode: every clock port runs at the 100 MHz shift clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Block records from the abutting decoder.
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Hint records to the encoder across the channel.
[[timing.port]]
name = ["hint_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite, timed against s_axi_aclk at the boundary.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# Any other port in functional mode (scan outputs) is held like the hints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Every port in shift mode, against the shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads outside the block, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate of the workload run: one CTU per 96 cycles with three or
# more lanes, one per 128 with two.
[[goal]]
figure = "ctu_cycles_over_rate"
value = "bench_ctu_cycles - 96 - 32 * max(0, 3 - bench_lanes)"
max = 0

# Outline fixed at RTL freeze: the 4:1 die at 53% starting utilization of the
# frozen RTL's synthesized cells and the 14 SRAMs, 498.1 x 124.7 um, measured
# at 62,348 um2 by the first full sign-off run.
[[goal]]
figure = "die_area_um2"
max = 62500

# the compact derivative holds every limit of the block, on a smaller outline
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.909

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 2.272
uncertainty_ns = [0.010, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# west, east and north interfaces
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "sb_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The drop analysis takes the SRAMs at their own Liberty power on the workload. The kit's views carry
# about 1.35 pJ per clock edge, near 3 mW per clock pin at 1.1 GHz, which is above the specified 2 mW for
# a 256-word SRAM and 1 mW for a smaller one, so no power is added to them.

# throughput and latency from the testbench
[[goal]]
figure = "bench_block_cycles"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 1400

[[goal]]
figure = "bench_latency_spread_cycles"
max = 1

# the derivative's outline: long side west to east, at most 36,000 um2 (85% of the block's 42,201 um2)
[[goal]]
figure = "die_area_um2"
max = 36000

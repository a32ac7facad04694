# dcg limits
# The top level of Narcissus-DCG, holding 16 dcg_tile partitions.
kind = "block"
kit = "asap7"

# The top's own logic was first estimated at 17,000 cells. At TAPS = 5 its first synthesis gave 44,457
# (50,770 with buffers and ties), so the planned size is corrected to 45,000; this is twice that, as a ceiling.
cells = 90000

[limits]
# The 3% static drop of each rail is shared out: 2.5% in this grid, 0.5% inside each tile.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Samples from the interpolator, west edge
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

# Error signs from the calibration comparator, north edge
[[timing.port]]
name = ["error_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"

# Switch codes to the DAC, east edge
[[timing.port]]
name = ["code*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

# APB4, north edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

# Clock inputs
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

# Sustained throughput and sample-to-code latency, from the sustained workload of the bench
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 13

# Outline at RTL freeze: 3 x 6 tile sites with channels of at most 12 um (316.0 x 358.6 um, 113,308 um2)
[[goal]]
figure = "die_area_um2"
max = 115000

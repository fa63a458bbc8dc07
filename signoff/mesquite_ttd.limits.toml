# Mesquite-TTD top level (spine and eight partitions): the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                  # twice the spine's 11,000-cell estimate; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 2.1              # the top's share of the 2.5% per rail; each partition holds 0.4%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888889           # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0                # register ring, 125 MHz, asynchronous to clk
uncertainty_ns = [0.2, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.2, 0.2]

[[timing.port]]
name = ["smp_in"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["casc_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["beam_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["pnt_valid", "pnt_data"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["pnt_ready"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# Throughput: beam samples out per cycle over the sustained workload
[[goal]]
figure = "bench_beam_per_cycle"
min = 1.0

# Sample to beam out at zero programmed delay, worst channel over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 28

# Latency spread over the 32 channels
[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

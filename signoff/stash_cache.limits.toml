# stash cache top: steering, set-dueling selector and ring interface, with six cache_slice partitions
kind = "block"
kit = "asap7"
cells = 73000                   # first synthesis 77,491 (estimate 33,000), slices excluded; the size bar,
                                # 1.5 times this, stays under the 110,000 cells that one level's sign-off run holds

[limits]
ir_drop_pct = 2.0               # the top's share of the 3% per rail; each slice holds the other 1.0%

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952               # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0                 # 125 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "stash*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "fabric*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# sustained workload: ten requesters, each streaming to a bank of its own
[[goal]]
figure = "bench_beats_per_kcycle"
min = 9500

# core read hit, uncontended, request at the port to data at the port
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# outline fixed at RTL freeze: 2,036.232 x 359.1 um
[[goal]]
figure = "die_area_um2"
max = 731212

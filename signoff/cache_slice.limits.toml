# cache slice: hardened partition, six copies under stash_cache
kind = "block"
kit = "asap7"
cells = 53000                   # twice the first synthesis (26,580 cells), which corrected the estimate of 50,000

[limits]
ir_drop_pct = 1.0               # the slice's share of the 3% per rail; the top holds the other 2.0%

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952               # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x28 = 0.8
fakeregfile_64x64 = 1.5

# outline fixed at RTL freeze: 330.912 x 170.91 um
[[goal]]
figure = "die_area_um2"
max = 56557

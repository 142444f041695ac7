include = "signoff/cache_slice.limits.toml"
design = "build/eco1/src/designs/cache_slice.json"
patience = 3

[files]
synth = "build/eco1/cache_slice/results/1_2_yosys.v"
def = "build/eco1/cache_slice/results/6_final.def"
gds = "build/eco1/cache_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/cache_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/cache_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["stash_last"]
reason = "a stash line is always four beats and the bank counts them itself, so the slice leaves the top's last-beat flag unread (Masan-SC interface, slice ports)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw reset reaches only the slice's reset synchronizer"

# every port: the SDC's driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# shift: the tester drives and samples every port 2 ns from the clock edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# requests and stash beats from the arbiter registers above and below the bank
[[timing.port]]
name = ["core_valid*", "core_addr*", "core_beat*", "core_write*", "core_data*", "core_id*", "core_port*"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["stash_valid*", "stash_addr*", "stash_port*", "stash_data*", "stash_last*"]
modes = ["func"]
input_ns = [0.0, 0.150]

# response send, duel choice and the tied slice number, from registers near the bank
[[timing.port]]
name = ["rsp_send*", "follower_rank5", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.150]

# ready from the egress chain stage, which answers through logic
[[timing.port]]
name = "fabric_ready*"
modes = ["func"]
input_ns = [0.0, 0.250]

# fills and way masks from mid-strip
[[timing.port]]
name = ["fill_valid", "fill_id*", "fill_data*", "core_way_mask*", "stash_way_mask*"]
modes = ["func"]
input_ns = [0.0, 0.600]

# credits and the fabric request, to registers near the slice
[[timing.port]]
name = ["core_free*", "stash_free*", "fabric_valid*", "fabric_kind*", "fabric_addr*", "fabric_id*", "fabric_data*", "fabric_last*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# responses, stash completions and status, to mid-strip
[[timing.port]]
name = ["stash_done*", "rsp_valid*", "rsp_id*", "rsp_port*", "rsp_data*", "rsp_ahead*", "duel_mru_miss*", "duel_alt_miss*", "parity_error*", "init_done"]
modes = ["func"]
output_ns = [0.0, 0.600]

# scan ports in function
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

# The edit starts from the routed base slice and keeps its clock tree, every cell and memory in
# place, its pins and its outline. The supply grid is compared by the project's count (make
# eco1-count), since every new cell adds vias on the first metal, which the grid shares.
[frozen]
start = "build/cache_slice/results/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the first functional change is an edit of the routed base slice"

# at most 300 cells added or moved, resized ones counted too
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 300

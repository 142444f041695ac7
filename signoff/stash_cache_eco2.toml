# The frozen check's exceptions, the new registers and the gates that the new cones replace, are
# written by make eco2 from its count, since their names come from the base.
include = ["signoff/stash_cache.limits.toml", "build/eco2/stash_cache/results/frozen_except.toml"]
design = "build/eco2/tree/designs/stash_cache.json"
patience = 4

# The ECO revision's top places the edited slice.
[vars]
slice = "build/eco1/cache_slice/results"

[files]
synth = "build/eco2/stash_cache/results/1_2_yosys.v"
def = "build/eco2/stash_cache/results/6_final.def"
gds = "build/eco2/stash_cache/results/6_final.gds"

[frozen]
start = "build/stash_cache/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
reason = "ECO 2 is an edit of the routed base: ports, pins, outline, clock tree, macros and every other cell of the base stay where they are, and the supply grid above the signal layers is untouched. The new register joins a leaf of the clock tree, the gates that the new cones replace are removed, and logic cells on the worst path of a changed end may take their LVT twin in place."

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/stash_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stash_cache_shift.sdc"]

[[macro]]
name = "cache_slice"
lef = "$slice/cache_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/cache_slice_slow.lib", typical = "$slice/cache_slice_typ.lib", fast = "$slice/cache_slice_fast.lib" }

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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the ECO's flop joins a chain in the edit"

[[allow]]
what = "unread_input"
names = ["core*_req_addr[0]", "core*_req_addr[1]", "core*_req_addr[2]", "core*_req_addr[3]"]
reason = "accesses are whole 16-byte beats, so the four byte-offset bits of a core address are not read (Masan-SC interface, core ports)"

[[allow]]
what = "unread_input"
names = ["fabric_in_kind", "fabric_in_addr", "fabric_in_last"]
reason = "a fill is routed by its id and its four beats are counted, so the fill's kind, address and last flag are not read (Masan-SC interface, fabric ports)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*"]
modes = ["func"]
reason = "inside each slice the raw reset reaches only the slice's own reset synchronizer, which the slice's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.request"]
reason = "the four-phase request and acknowledge of the ring access each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_addr", "u_config_sync.held_data", "u_config_sync.held_write", "u_config_sync.response_data"]
to = ["u_config_sync.access_addr", "u_config_sync.access_data", "u_config_sync.access_write", "u_config_sync.done_data"]
reason = "the sender holds the access and the response steady from before the request until the acknowledge; the receiver copies them on the edge that its synchronized request enables"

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

# scan ports in function
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

include = "signoff/stash_cache.limits.toml"
design = "designs/stash_cache.json"
patience = 4

[files]
synth = "build/stash_cache/results/1_2_yosys.v"
def = "build/stash_cache/results/6_final.def"
gds = "build/stash_cache/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stash_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stash_cache_shift.sdc"]

[[macro]]
name = "cache_slice"
lef = "build/cache_slice/results/cache_slice.lef"
gds = "build/cache_slice/results/6_final.gds"
lib = { slow = "build/cache_slice/results/cache_slice_slow.lib", typical = "build/cache_slice/results/cache_slice_typ.lib", fast = "build/cache_slice/results/cache_slice_fast.lib" }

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

include = "signoff/cache_slice.limits.toml"
design = "designs/cache_slice.json"
patience = 3

[files]
synth = "build/cache_slice/results/1_2_yosys.v"
def = "build/cache_slice/results/6_final.def"
gds = "build/cache_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cache_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cache_slice_shift.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw reset reaches only the slice's reset synchronizer"

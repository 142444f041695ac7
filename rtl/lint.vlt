`verilator_config

// fills are routed by id alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/stash_cache.sv" -match "*'fabric_in_kind'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/stash_cache.sv" -match "*'fabric_in_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/stash_cache.sv" -match "*'fabric_in_last'*"

// scan ports are wired by the chain stitching after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/stash_cache.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/cache_slice.sv" -match "*'scan_in'*"

// the response arbiters work from the lookahead, not from the head flags
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/stash_cache.sv" -match "*'bank_rsp_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/stash_cache.sv" -match "*'bank_rsp_port'*"

// a stash line is always four beats, so the bank counts them
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/cache_slice.sv" -match "*'stash_last'*"

// byte offset, upper ring data bits and the middle stage's unused input
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/core_ingress.sv" -match "*'req_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/config_registers.sv" -match "*'access_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fabric_egress.sv" -match "*'middle_source_ready'*"

// only the stash queue issues ahead of its entries
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/cache_bank.sv" -match "*'core_unissued'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/cache_bank.sv" -match "*'fill_unissued'*"

// recency word bits above the parity bit are zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/recency_unit.sv" -match "*'macro_word'*"

// the package also holds constants for the documents and the testbench
lint_off -rule UNUSEDPARAM -file "*rtl/masan_pkg.sv"

// the cell model carries the kit cell's name
lint_off -rule DECLFILENAME -file "*models/icg_cell.sv"

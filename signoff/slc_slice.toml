# Slice top with its four bank partitions
include = ["signoff/slc_slice.limits.toml", "signoff/workload/slc_slice_$workload.toml"]
name = "slc_slice-$workload"
design = "designs/slc_slice.json"
patience = 3

[vars]
workload = "func"

[files]
synth = "build/slc_slice/synth/slc_slice.v"
def = "build/slc_slice/final.def"
gds = "build/slc_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slc_slice/signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_slice/signoff.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slc_slice/signoff.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/slc_slice/signoff.sdc"]

# Forwarded shift phase 0, against which the scan pins are timed
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Functional ports in shift keep their functional budgets, against shift_clk0
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/slc_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "slc_bank"
lef = "build/slc_bank/abstract/slc_bank.lef"
gds = "build/slc_bank/final.gds"
lib = { slow = "build/slc_bank/abstract/slc_bank_ss.lib", fast = "build/slc_bank/abstract/slc_bank_ff.lib", typical = "build/slc_bank/abstract/slc_bank_tt.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Bank partition, signed off where it stands in the slice
include = ["signoff/slc_bank.limits.toml", "signoff/workload/slc_bank_$workload.toml"]
name = "slc_bank-$workload"
design = "designs/slc_bank.json"

[vars]
workload = "func"

[files]
synth = "build/slc_bank/synth/slc_bank.v"
def = "build/slc_bank/final.def"
gds = "build/slc_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slc_bank/signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_bank/signoff.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slc_bank/signoff.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/slc_bank/signoff.sdc"]

# Port budgets: 300 ps inside the bank, 600 ps for the top's wires and far register, 100 ps for skew
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

# Macros: the kit ships no model of fakeram7_64x256, so every macro takes ours
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/slc_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The register file stands only in the top, which the bank's bench simulates around it
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

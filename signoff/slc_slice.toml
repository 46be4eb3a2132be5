# Slice top with its four bank partitions
include = ["signoff/slc_slice.limits.toml", "signoff/workload/slc_slice_$workload.toml", "signoff/slc_slice_bumps.toml"]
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
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the top's scan flops take their scan enable from the clock generator's group scan enable register, so their scan enable pins are held at 0 too"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller.bist_done", "u_bist_controller.bist_fail", "u_bist_controller.bist_fail_any", "u_registers.core_ready", "u_registers.reg_ack", "u_tap.start", "u_tap.test_control"]
reason = "two-flop synchronizers (slc_sync) in the receiving domain: BIST status levels into the TAP, the register block's ready and acknowledge and the TAP's test mode level into the fabric domain, the TAP's start and test control levels into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.reg_req"]
reason = "the AHB request level, synchronized into the core domain before the register block acts on it"

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.reg_req"]
modes = ["shift"]
reason = "in shift the synchronizer's second stage is a scan flop that takes its chain's data, and the core registers act on no request while the chains shift"

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_wdata", "u_ahb_slave.reg_write"]
modes = ["shift"]
reason = "in shift the request's synchronizer carries scan data, so nothing qualifies the held request, and no core register acts on it while the chains shift"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_wdata", "u_ahb_slave.reg_write"]
reason = "held in the fabric domain while the request is high; the core registers load them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.reg_rdata"]
reason = "registered before the acknowledge rises and held until the next request; the AHB block samples it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "jtag_trst_n"]
reason = "each reset asserts at once and is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_tap.u_reset_sync.stage2"]
reason = "the TAP's synchronized reset gates test_mode, bist_mode and bist_start (an AND with the TAP's test control and start registers) ahead of the mode synchronizers in the core and fabric domains, which have no reset. At assertion only the reset level moves, so each output falls once, and at release the gated registers have already been cleared by the same reset and stay 0, so the outputs cannot glitch into the receiving domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data is driven by the tester only in shift, where the scan pins are timed against scan_clk; outside shift no register takes its scan input"

# Inputs that the interface specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "only haddr[11:0] is decoded; the fabric selects the slave with hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts and protection are ignored, each beat being a single transfer; a transfer is taken on htrans[1] alone, since IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ are taken alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable registers are the 13-bit class targets and the error flags, so write data above bit 12 is not stored"

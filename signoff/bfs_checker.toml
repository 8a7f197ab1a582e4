include = "signoff/bfs_checker.limits.toml"
design = "design.json"
# Time-outs are scaled for a flat design of about 110,000 cells
patience = 3

# The flow's build folder; another run's folder is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are built after synthesis, and the RTL ties scan_out low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk flops to core_clk flops"

[[allow]]
what = "constant_output"
names = ["req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "zero by the interface: the request word's reserved bits 52:32, and the result word's bits 63:50 above the parent's 18-bit source vertex ID"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "port resets, each sampled by a reset_sync in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode routes the port resets around their synchronizers while chains shift; only core_rst_n also reaches the other domain, through the control domain's copy of its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level*", "u_bridge.ack_level*"]
reason = "request and acknowledge levels of the control bridge's 4-phase handshake"

[[crossing]]
scheme = "other"
from = ["access_wdata*", "access_addr*"]
to = ["csr_bitmap_write_data*", "u_regs.respond_addr*"]
reason = "the bitmap write word's upper half and the read response's address sample the bridge's held write data and address every cycle; they are used only on the next cycle's write strobe and response, which the qualified entry below covers, and the bridge holds both from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["access_addr*", "access_wdata*", "access_write"]
reason = "the control bridge's held address, write data and direction, stable from the request until the acknowledge; the core domain reads them only under access_valid, set from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_read_data*"]
to = ["u_bridge.read_data*"]
reason = "read data that the core domain holds from the access's end; the control domain loads it only in the state that the acknowledge synchronizer enters"

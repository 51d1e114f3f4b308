[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the grade's periods come first, for the shared constraints that follow
[[mode]]
name = "func"
sdc = ["constraints/avocet_pims_8000.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avocet_pims_8000.sdc", "constraints/shift.sdc"]

# drivers and loads of the ports that a mode cuts, so that every port has both in every mode
[[timing.port]]
name = "host_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dfi*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the layout flow, after synthesis"

[[allow]]
what = "constant_output"
names = ["dfi0_address[28]", "dfi0_address[29]", "dfi0_address[30]", "dfi0_address[31]", "dfi0_address[32]", "dfi0_address[33]", "dfi0_address[34]", "dfi0_address[35]", "dfi0_address[36]", "dfi0_address[37]", "dfi0_address[38]", "dfi0_address[39]", "dfi0_address[40]", "dfi0_address[41]", "dfi0_address[42]", "dfi0_address[43]", "dfi0_address[44]", "dfi0_address[45]", "dfi0_address[46]", "dfi0_address[47]", "dfi0_address[48]", "dfi0_address[49]", "dfi0_address[50]", "dfi0_address[51]", "dfi0_address[52]", "dfi0_address[53]", "dfi0_address[54]", "dfi0_address[55]", "dfi0_cs_n[1]", "dfi0_cs_n[2]", "dfi0_cs_n[3]", "dfi1_address[28]", "dfi1_address[29]", "dfi1_address[30]", "dfi1_address[31]", "dfi1_address[32]", "dfi1_address[33]", "dfi1_address[34]", "dfi1_address[35]", "dfi1_address[36]", "dfi1_address[37]", "dfi1_address[38]", "dfi1_address[39]", "dfi1_address[40]", "dfi1_address[41]", "dfi1_address[42]", "dfi1_address[43]", "dfi1_address[44]", "dfi1_address[45]", "dfi1_address[46]", "dfi1_address[47]", "dfi1_address[48]", "dfi1_address[49]", "dfi1_address[50]", "dfi1_address[51]", "dfi1_address[52]", "dfi1_address[53]", "dfi1_address[54]", "dfi1_address[55]", "dfi1_cs_n[1]", "dfi1_cs_n[2]", "dfi1_cs_n[3]"]
reason = "a command takes DFI phases 0 and 1 only, so chip select is high and the address all ones in phases 2 and 3 of every cycle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_ring_n"]
to = ["u_core_reset_sync.stage", "u_host_reset_sync.stage", "u_ring_reset_sync.stage"]
modes = ["func"]
reason = "each reset pin enters the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_req", "u_regs.reg_ack"]
reason = "request and acknowledge of the four-phase register handshake between ck_ring and ck_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
to = ["u_regs.reg_rdata", "u_regs.run_enable", "u_regs.status", "u_regs.timing"]
reason = "address, write flag and data are held by the ring node while the request is high and are used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
to = ["u_ring_node.response_data"]
reason = "read data is held by the register block while the acknowledge is high and is taken only once the synchronized acknowledge is seen"

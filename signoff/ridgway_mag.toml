include = "signoff/ridgway_mag.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "6_final"

[files]
synth = "build/ridgway_mag/1_synth.v"
odb = "build/ridgway_mag/$layout.odb"
gds = "build/ridgway_mag/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement"

# Outside shift the scan ports carry no data, and the SDC gives them the
# budgets of the descriptor and record ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["in_data[22]", "in_data[23]", "in_data[24]", "in_data[25]", "in_data[26]", "in_data[27]", "in_data[28]", "in_data[29]", "in_data[30]", "in_data[31]", "in_data[32]", "in_data[33]", "in_data[34]"]
reason = "the tap VLAN valid bit and ID take no part in the lookups or the signature"

[[allow]]
what = "unread_input"
names = ["in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]", "in_data[64]", "in_data[65]", "in_data[66]", "in_data[67]", "in_data[68]", "in_data[69]", "in_data[70]", "in_data[71]"]
reason = "TTL and IP checksum change between taps, so they are kept out of the signature and read nowhere"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned; the APB side starts a transfer at the first cycle of psel, so the access phase needs no penable"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_ctrl.u_reset_sync.first"]
modes = ["func"]
reason = "core reset pin, synchronized by two flip-flops and then synchronous"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.first"]
modes = ["func"]
reason = "APB reset pin, synchronized by two flip-flops and then synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.core_ready"]
reason = "request and core-ready levels of the four-phase APB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
gated_by = ["u_clock_ctrl.reset_sync_n"]
reason = "acknowledge level of the handshake, cleared by the core reset in the cycle the reset takes hold"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.reset_sync_n"]
to = ["u_apb.u_ack_sync.first"]
reason = "the synchronized core reset lowers the acknowledge level on its way into the pclk synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_register", "u_apb.request_data"]
reason = "request fields held stable while the request level is high; the core loads them after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "read data held stable while the acknowledge level is high; the APB side loads it after its synchronizer"

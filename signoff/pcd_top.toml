include = "signoff/pcd_top.limits.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/flow/pcd_top/synth.v"
odb = "build/flow/pcd_top/$stage.odb"
gds = "build/flow/pcd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcd_top_shift.sdc"]

# Port budgets in shift mode, as in the functional mode, and of the scan ports
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "chl_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sgn_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "pcd_slice"
lef = "build/flow/pcd_slice/pcd_slice.lef"
gds = "build/flow/pcd_slice/final.gds"
lib = { slow = "build/flow/pcd_slice/pcd_slice_slow.lib", typical = "build/flow/pcd_slice/pcd_slice_typical.lib", fast = "build/flow/pcd_slice/pcd_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "synthesis"
reason = "the clock gates that synthesis infers take scan_en on their test enable"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, the chains are stitched by location after global placement, and the slices' chains are stitched inside them"

# Inputs and outputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses whose bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 11, and unused bits are ignored on writes"

[[allow]]
what = "unread_input"
names = ["sym_tdata[7]", "sym_tdata[15]", "sym_tdata[23]", "sym_tdata[31]", "sym_tdata[39]", "sym_tdata[47]", "sym_tdata[55]", "sym_tdata[63]", "sym_tdata[71]", "sym_tdata[79]", "sym_tdata[87]", "sym_tdata[95]", "sym_tdata[103]", "sym_tdata[111]", "sym_tdata[119]", "sym_tdata[127]"]
reason = "symbol components are 7 bits wide, and bit 7 of each byte is ignored"

[[allow]]
what = "constant_output"
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register sets these read-data bits: unused bits read 0 and the ID value has them at 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and each enters two-flop synchronizers in the domains it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and the tester drives both resets in step with the scan clocks"

# Parameter handshake between the APB and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_parameter_transfer.request_reg"]
reason = "commit request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_parameter_transfer.acknowledge_reg"]
reason = "commit acknowledge, a level that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_parameter_transfer.transfer_*"]
reason = "the transfer registers hold the committed set while the request is pending, and the core loads it on the synchronized request"

# Status bits read over APB
[[crossing]]
scheme = "synchroniser"
to = ["u_apb_registers.g_status*"]
from = ["*"]
reason = "each STATUS bit is a level synchronized on its own, and a read may see the bits change at different APB cycles"

[power]
workload = "test=workload"

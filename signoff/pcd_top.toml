include = "signoff/pcd_top.limits.toml"
design = "design.json"
# In shift mode the tester drives both clocks in phase at 10 ns; the
# functional mode's constraints keep them apart.
related_clocks = [["core_clk", "apb_clk"]]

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

# Port budgets in shift mode, as in the functional mode, and of the scan ports,
# which are timed in shift mode only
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

# The test inputs, free in shift mode, before the scan ports that would take them
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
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
reason = "commit acknowledge, a level that rises when the core takes the set and falls once the request has fallen and the core holds the set"

[[crossing]]
scheme = "synchroniser"
from = ["u_parameter_transfer.u_acknowledge_synchronizer.data_out_reg"]
reason = "the APB side's copy of the acknowledge, read back by the core to learn that COMMIT has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_parameter_transfer.transfer_*"]
reason = "the transfer registers hold the committed set while the request is pending, and the core loads it on the synchronized request"

# Test inputs in the shift mode, where both are free
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
modes = ["shift"]
reason = "scan_en keeps one value through each shift or capture cycle and test_mode through a whole test, and in shift mode both clocks run in phase"

# Scan inputs in the functional mode, where their paths are false
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "the functional mode holds scan_en at 0, so no slice scan flop takes scan_in; the shift mode times these paths at the scan clock"

# Status bits read over APB
[[crossing]]
scheme = "synchroniser"
to = ["u_apb_registers.g_status*"]
from = ["*"]
reason = "each STATUS bit is a level synchronized on its own, and a read may see the bits change at different APB cycles"

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0

# Generated by scripts/supply_points.py, do not edit: python3 scripts/supply_points.py top 249.75 282.15
# 66 VDD and 66 VSS bumps at a 21.600 um pitch from (25.740, 25.740) to (241.740, 263.340), 10.800 um pads, 6 points on the strap under each
sources.VDD = [
  ["M9", 27.340, 21.740], ["M9", 27.340, 23.340], ["M9", 27.340, 24.940], ["M9", 27.340, 26.540],
  ["M9", 27.340, 28.140], ["M9", 27.340, 29.740], ["M9", 27.340, 64.940], ["M9", 27.340, 66.540],
  ["M9", 27.340, 68.140], ["M9", 27.340, 69.740], ["M9", 27.340, 71.340], ["M9", 27.340, 72.940],
  ["M9", 27.340, 108.140], ["M9", 27.340, 109.740], ["M9", 27.340, 111.340], ["M9", 27.340, 112.940],
  ["M9", 27.340, 114.540], ["M9", 27.340, 116.140], ["M9", 27.340, 151.340], ["M9", 27.340, 152.940],
  ["M9", 27.340, 154.540], ["M9", 27.340, 156.140], ["M9", 27.340, 157.740], ["M9", 27.340, 159.340],
  ["M9", 27.340, 194.540], ["M9", 27.340, 196.140], ["M9", 27.340, 197.740], ["M9", 27.340, 199.340],
  ["M9", 27.340, 200.940], ["M9", 27.340, 202.540], ["M9", 27.340, 237.740], ["M9", 27.340, 239.340],
  ["M9", 27.340, 240.940], ["M9", 27.340, 242.540], ["M9", 27.340, 244.140], ["M9", 27.340, 245.740],
  ["M9", 48.940, 43.340], ["M9", 48.940, 44.940], ["M9", 48.940, 46.540], ["M9", 48.940, 48.140],
  ["M9", 48.940, 49.740], ["M9", 48.940, 51.340], ["M9", 48.940, 86.540], ["M9", 48.940, 88.140],
  ["M9", 48.940, 89.740], ["M9", 48.940, 91.340], ["M9", 48.940, 92.940], ["M9", 48.940, 94.540],
  ["M9", 48.940, 129.740], ["M9", 48.940, 131.340], ["M9", 48.940, 132.940], ["M9", 48.940, 134.540],
  ["M9", 48.940, 136.140], ["M9", 48.940, 137.740], ["M9", 48.940, 172.940], ["M9", 48.940, 174.540],
  ["M9", 48.940, 176.140], ["M9", 48.940, 177.740], ["M9", 48.940, 179.340], ["M9", 48.940, 180.940],
  ["M9", 48.940, 216.140], ["M9", 48.940, 217.740], ["M9", 48.940, 219.340], ["M9", 48.940, 220.940],
  ["M9", 48.940, 222.540], ["M9", 48.940, 224.140], ["M9", 48.940, 259.340], ["M9", 48.940, 260.940],
  ["M9", 48.940, 262.540], ["M9", 48.940, 264.140], ["M9", 48.940, 265.740], ["M9", 48.940, 267.340],
  ["M9", 70.540, 21.740], ["M9", 70.540, 23.340], ["M9", 70.540, 24.940], ["M9", 70.540, 26.540],
  ["M9", 70.540, 28.140], ["M9", 70.540, 29.740], ["M9", 70.540, 64.940], ["M9", 70.540, 66.540],
  ["M9", 70.540, 68.140], ["M9", 70.540, 69.740], ["M9", 70.540, 71.340], ["M9", 70.540, 72.940],
  ["M9", 70.540, 108.140], ["M9", 70.540, 109.740], ["M9", 70.540, 111.340], ["M9", 70.540, 112.940],
  ["M9", 70.540, 114.540], ["M9", 70.540, 116.140], ["M9", 70.540, 151.340], ["M9", 70.540, 152.940],
  ["M9", 70.540, 154.540], ["M9", 70.540, 156.140], ["M9", 70.540, 157.740], ["M9", 70.540, 159.340],
  ["M9", 70.540, 194.540], ["M9", 70.540, 196.140], ["M9", 70.540, 197.740], ["M9", 70.540, 199.340],
  ["M9", 70.540, 200.940], ["M9", 70.540, 202.540], ["M9", 70.540, 237.740], ["M9", 70.540, 239.340],
  ["M9", 70.540, 240.940], ["M9", 70.540, 242.540], ["M9", 70.540, 244.140], ["M9", 70.540, 245.740],
  ["M9", 92.140, 43.340], ["M9", 92.140, 44.940], ["M9", 92.140, 46.540], ["M9", 92.140, 48.140],
  ["M9", 92.140, 49.740], ["M9", 92.140, 51.340], ["M9", 92.140, 86.540], ["M9", 92.140, 88.140],
  ["M9", 92.140, 89.740], ["M9", 92.140, 91.340], ["M9", 92.140, 92.940], ["M9", 92.140, 94.540],
  ["M9", 92.140, 129.740], ["M9", 92.140, 131.340], ["M9", 92.140, 132.940], ["M9", 92.140, 134.540],
  ["M9", 92.140, 136.140], ["M9", 92.140, 137.740], ["M9", 92.140, 172.940], ["M9", 92.140, 174.540],
  ["M9", 92.140, 176.140], ["M9", 92.140, 177.740], ["M9", 92.140, 179.340], ["M9", 92.140, 180.940],
  ["M9", 92.140, 216.140], ["M9", 92.140, 217.740], ["M9", 92.140, 219.340], ["M9", 92.140, 220.940],
  ["M9", 92.140, 222.540], ["M9", 92.140, 224.140], ["M9", 92.140, 259.340], ["M9", 92.140, 260.940],
  ["M9", 92.140, 262.540], ["M9", 92.140, 264.140], ["M9", 92.140, 265.740], ["M9", 92.140, 267.340],
  ["M9", 113.740, 21.740], ["M9", 113.740, 23.340], ["M9", 113.740, 24.940], ["M9", 113.740, 26.540],
  ["M9", 113.740, 28.140], ["M9", 113.740, 29.740], ["M9", 113.740, 64.940], ["M9", 113.740, 66.540],
  ["M9", 113.740, 68.140], ["M9", 113.740, 69.740], ["M9", 113.740, 71.340], ["M9", 113.740, 72.940],
  ["M9", 113.740, 108.140], ["M9", 113.740, 109.740], ["M9", 113.740, 111.340], ["M9", 113.740, 112.940],
  ["M9", 113.740, 114.540], ["M9", 113.740, 116.140], ["M9", 113.740, 151.340], ["M9", 113.740, 152.940],
  ["M9", 113.740, 154.540], ["M9", 113.740, 156.140], ["M9", 113.740, 157.740], ["M9", 113.740, 159.340],
  ["M9", 113.740, 194.540], ["M9", 113.740, 196.140], ["M9", 113.740, 197.740], ["M9", 113.740, 199.340],
  ["M9", 113.740, 200.940], ["M9", 113.740, 202.540], ["M9", 113.740, 237.740], ["M9", 113.740, 239.340],
  ["M9", 113.740, 240.940], ["M9", 113.740, 242.540], ["M9", 113.740, 244.140], ["M9", 113.740, 245.740],
  ["M9", 135.340, 43.340], ["M9", 135.340, 44.940], ["M9", 135.340, 46.540], ["M9", 135.340, 48.140],
  ["M9", 135.340, 49.740], ["M9", 135.340, 51.340], ["M9", 135.340, 86.540], ["M9", 135.340, 88.140],
  ["M9", 135.340, 89.740], ["M9", 135.340, 91.340], ["M9", 135.340, 92.940], ["M9", 135.340, 94.540],
  ["M9", 135.340, 129.740], ["M9", 135.340, 131.340], ["M9", 135.340, 132.940], ["M9", 135.340, 134.540],
  ["M9", 135.340, 136.140], ["M9", 135.340, 137.740], ["M9", 135.340, 172.940], ["M9", 135.340, 174.540],
  ["M9", 135.340, 176.140], ["M9", 135.340, 177.740], ["M9", 135.340, 179.340], ["M9", 135.340, 180.940],
  ["M9", 135.340, 216.140], ["M9", 135.340, 217.740], ["M9", 135.340, 219.340], ["M9", 135.340, 220.940],
  ["M9", 135.340, 222.540], ["M9", 135.340, 224.140], ["M9", 135.340, 259.340], ["M9", 135.340, 260.940],
  ["M9", 135.340, 262.540], ["M9", 135.340, 264.140], ["M9", 135.340, 265.740], ["M9", 135.340, 267.340],
  ["M9", 156.940, 21.740], ["M9", 156.940, 23.340], ["M9", 156.940, 24.940], ["M9", 156.940, 26.540],
  ["M9", 156.940, 28.140], ["M9", 156.940, 29.740], ["M9", 156.940, 64.940], ["M9", 156.940, 66.540],
  ["M9", 156.940, 68.140], ["M9", 156.940, 69.740], ["M9", 156.940, 71.340], ["M9", 156.940, 72.940],
  ["M9", 156.940, 108.140], ["M9", 156.940, 109.740], ["M9", 156.940, 111.340], ["M9", 156.940, 112.940],
  ["M9", 156.940, 114.540], ["M9", 156.940, 116.140], ["M9", 156.940, 151.340], ["M9", 156.940, 152.940],
  ["M9", 156.940, 154.540], ["M9", 156.940, 156.140], ["M9", 156.940, 157.740], ["M9", 156.940, 159.340],
  ["M9", 156.940, 194.540], ["M9", 156.940, 196.140], ["M9", 156.940, 197.740], ["M9", 156.940, 199.340],
  ["M9", 156.940, 200.940], ["M9", 156.940, 202.540], ["M9", 156.940, 237.740], ["M9", 156.940, 239.340],
  ["M9", 156.940, 240.940], ["M9", 156.940, 242.540], ["M9", 156.940, 244.140], ["M9", 156.940, 245.740],
  ["M9", 178.540, 43.340], ["M9", 178.540, 44.940], ["M9", 178.540, 46.540], ["M9", 178.540, 48.140],
  ["M9", 178.540, 49.740], ["M9", 178.540, 51.340], ["M9", 178.540, 86.540], ["M9", 178.540, 88.140],
  ["M9", 178.540, 89.740], ["M9", 178.540, 91.340], ["M9", 178.540, 92.940], ["M9", 178.540, 94.540],
  ["M9", 178.540, 129.740], ["M9", 178.540, 131.340], ["M9", 178.540, 132.940], ["M9", 178.540, 134.540],
  ["M9", 178.540, 136.140], ["M9", 178.540, 137.740], ["M9", 178.540, 172.940], ["M9", 178.540, 174.540],
  ["M9", 178.540, 176.140], ["M9", 178.540, 177.740], ["M9", 178.540, 179.340], ["M9", 178.540, 180.940],
  ["M9", 178.540, 216.140], ["M9", 178.540, 217.740], ["M9", 178.540, 219.340], ["M9", 178.540, 220.940],
  ["M9", 178.540, 222.540], ["M9", 178.540, 224.140], ["M9", 178.540, 259.340], ["M9", 178.540, 260.940],
  ["M9", 178.540, 262.540], ["M9", 178.540, 264.140], ["M9", 178.540, 265.740], ["M9", 178.540, 267.340],
  ["M9", 200.140, 21.740], ["M9", 200.140, 23.340], ["M9", 200.140, 24.940], ["M9", 200.140, 26.540],
  ["M9", 200.140, 28.140], ["M9", 200.140, 29.740], ["M9", 200.140, 64.940], ["M9", 200.140, 66.540],
  ["M9", 200.140, 68.140], ["M9", 200.140, 69.740], ["M9", 200.140, 71.340], ["M9", 200.140, 72.940],
  ["M9", 200.140, 108.140], ["M9", 200.140, 109.740], ["M9", 200.140, 111.340], ["M9", 200.140, 112.940],
  ["M9", 200.140, 114.540], ["M9", 200.140, 116.140], ["M9", 200.140, 151.340], ["M9", 200.140, 152.940],
  ["M9", 200.140, 154.540], ["M9", 200.140, 156.140], ["M9", 200.140, 157.740], ["M9", 200.140, 159.340],
  ["M9", 200.140, 194.540], ["M9", 200.140, 196.140], ["M9", 200.140, 197.740], ["M9", 200.140, 199.340],
  ["M9", 200.140, 200.940], ["M9", 200.140, 202.540], ["M9", 200.140, 237.740], ["M9", 200.140, 239.340],
  ["M9", 200.140, 240.940], ["M9", 200.140, 242.540], ["M9", 200.140, 244.140], ["M9", 200.140, 245.740],
  ["M9", 221.740, 43.340], ["M9", 221.740, 44.940], ["M9", 221.740, 46.540], ["M9", 221.740, 48.140],
  ["M9", 221.740, 49.740], ["M9", 221.740, 51.340], ["M9", 221.740, 86.540], ["M9", 221.740, 88.140],
  ["M9", 221.740, 89.740], ["M9", 221.740, 91.340], ["M9", 221.740, 92.940], ["M9", 221.740, 94.540],
  ["M9", 221.740, 129.740], ["M9", 221.740, 131.340], ["M9", 221.740, 132.940], ["M9", 221.740, 134.540],
  ["M9", 221.740, 136.140], ["M9", 221.740, 137.740], ["M9", 221.740, 172.940], ["M9", 221.740, 174.540],
  ["M9", 221.740, 176.140], ["M9", 221.740, 177.740], ["M9", 221.740, 179.340], ["M9", 221.740, 180.940],
  ["M9", 221.740, 216.140], ["M9", 221.740, 217.740], ["M9", 221.740, 219.340], ["M9", 221.740, 220.940],
  ["M9", 221.740, 222.540], ["M9", 221.740, 224.140], ["M9", 221.740, 259.340], ["M9", 221.740, 260.940],
  ["M9", 221.740, 262.540], ["M9", 221.740, 264.140], ["M9", 221.740, 265.740], ["M9", 221.740, 267.340],
  ["M9", 243.340, 21.740], ["M9", 243.340, 23.340], ["M9", 243.340, 24.940], ["M9", 243.340, 26.540],
  ["M9", 243.340, 28.140], ["M9", 243.340, 29.740], ["M9", 243.340, 64.940], ["M9", 243.340, 66.540],
  ["M9", 243.340, 68.140], ["M9", 243.340, 69.740], ["M9", 243.340, 71.340], ["M9", 243.340, 72.940],
  ["M9", 243.340, 108.140], ["M9", 243.340, 109.740], ["M9", 243.340, 111.340], ["M9", 243.340, 112.940],
  ["M9", 243.340, 114.540], ["M9", 243.340, 116.140], ["M9", 243.340, 151.340], ["M9", 243.340, 152.940],
  ["M9", 243.340, 154.540], ["M9", 243.340, 156.140], ["M9", 243.340, 157.740], ["M9", 243.340, 159.340],
  ["M9", 243.340, 194.540], ["M9", 243.340, 196.140], ["M9", 243.340, 197.740], ["M9", 243.340, 199.340],
  ["M9", 243.340, 200.940], ["M9", 243.340, 202.540], ["M9", 243.340, 237.740], ["M9", 243.340, 239.340],
  ["M9", 243.340, 240.940], ["M9", 243.340, 242.540], ["M9", 243.340, 244.140], ["M9", 243.340, 245.740],
]
sources.VSS = [
  ["M9", 24.140, 43.340], ["M9", 24.140, 44.940], ["M9", 24.140, 46.540], ["M9", 24.140, 48.140],
  ["M9", 24.140, 49.740], ["M9", 24.140, 51.340], ["M9", 24.140, 86.540], ["M9", 24.140, 88.140],
  ["M9", 24.140, 89.740], ["M9", 24.140, 91.340], ["M9", 24.140, 92.940], ["M9", 24.140, 94.540],
  ["M9", 24.140, 129.740], ["M9", 24.140, 131.340], ["M9", 24.140, 132.940], ["M9", 24.140, 134.540],
  ["M9", 24.140, 136.140], ["M9", 24.140, 137.740], ["M9", 24.140, 172.940], ["M9", 24.140, 174.540],
  ["M9", 24.140, 176.140], ["M9", 24.140, 177.740], ["M9", 24.140, 179.340], ["M9", 24.140, 180.940],
  ["M9", 24.140, 216.140], ["M9", 24.140, 217.740], ["M9", 24.140, 219.340], ["M9", 24.140, 220.940],
  ["M9", 24.140, 222.540], ["M9", 24.140, 224.140], ["M9", 24.140, 259.340], ["M9", 24.140, 260.940],
  ["M9", 24.140, 262.540], ["M9", 24.140, 264.140], ["M9", 24.140, 265.740], ["M9", 24.140, 267.340],
  ["M9", 45.740, 21.740], ["M9", 45.740, 23.340], ["M9", 45.740, 24.940], ["M9", 45.740, 26.540],
  ["M9", 45.740, 28.140], ["M9", 45.740, 29.740], ["M9", 45.740, 64.940], ["M9", 45.740, 66.540],
  ["M9", 45.740, 68.140], ["M9", 45.740, 69.740], ["M9", 45.740, 71.340], ["M9", 45.740, 72.940],
  ["M9", 45.740, 108.140], ["M9", 45.740, 109.740], ["M9", 45.740, 111.340], ["M9", 45.740, 112.940],
  ["M9", 45.740, 114.540], ["M9", 45.740, 116.140], ["M9", 45.740, 151.340], ["M9", 45.740, 152.940],
  ["M9", 45.740, 154.540], ["M9", 45.740, 156.140], ["M9", 45.740, 157.740], ["M9", 45.740, 159.340],
  ["M9", 45.740, 194.540], ["M9", 45.740, 196.140], ["M9", 45.740, 197.740], ["M9", 45.740, 199.340],
  ["M9", 45.740, 200.940], ["M9", 45.740, 202.540], ["M9", 45.740, 237.740], ["M9", 45.740, 239.340],
  ["M9", 45.740, 240.940], ["M9", 45.740, 242.540], ["M9", 45.740, 244.140], ["M9", 45.740, 245.740],
  ["M9", 67.340, 43.340], ["M9", 67.340, 44.940], ["M9", 67.340, 46.540], ["M9", 67.340, 48.140],
  ["M9", 67.340, 49.740], ["M9", 67.340, 51.340], ["M9", 67.340, 86.540], ["M9", 67.340, 88.140],
  ["M9", 67.340, 89.740], ["M9", 67.340, 91.340], ["M9", 67.340, 92.940], ["M9", 67.340, 94.540],
  ["M9", 67.340, 129.740], ["M9", 67.340, 131.340], ["M9", 67.340, 132.940], ["M9", 67.340, 134.540],
  ["M9", 67.340, 136.140], ["M9", 67.340, 137.740], ["M9", 67.340, 172.940], ["M9", 67.340, 174.540],
  ["M9", 67.340, 176.140], ["M9", 67.340, 177.740], ["M9", 67.340, 179.340], ["M9", 67.340, 180.940],
  ["M9", 67.340, 216.140], ["M9", 67.340, 217.740], ["M9", 67.340, 219.340], ["M9", 67.340, 220.940],
  ["M9", 67.340, 222.540], ["M9", 67.340, 224.140], ["M9", 67.340, 259.340], ["M9", 67.340, 260.940],
  ["M9", 67.340, 262.540], ["M9", 67.340, 264.140], ["M9", 67.340, 265.740], ["M9", 67.340, 267.340],
  ["M9", 88.940, 21.740], ["M9", 88.940, 23.340], ["M9", 88.940, 24.940], ["M9", 88.940, 26.540],
  ["M9", 88.940, 28.140], ["M9", 88.940, 29.740], ["M9", 88.940, 64.940], ["M9", 88.940, 66.540],
  ["M9", 88.940, 68.140], ["M9", 88.940, 69.740], ["M9", 88.940, 71.340], ["M9", 88.940, 72.940],
  ["M9", 88.940, 108.140], ["M9", 88.940, 109.740], ["M9", 88.940, 111.340], ["M9", 88.940, 112.940],
  ["M9", 88.940, 114.540], ["M9", 88.940, 116.140], ["M9", 88.940, 151.340], ["M9", 88.940, 152.940],
  ["M9", 88.940, 154.540], ["M9", 88.940, 156.140], ["M9", 88.940, 157.740], ["M9", 88.940, 159.340],
  ["M9", 88.940, 194.540], ["M9", 88.940, 196.140], ["M9", 88.940, 197.740], ["M9", 88.940, 199.340],
  ["M9", 88.940, 200.940], ["M9", 88.940, 202.540], ["M9", 88.940, 237.740], ["M9", 88.940, 239.340],
  ["M9", 88.940, 240.940], ["M9", 88.940, 242.540], ["M9", 88.940, 244.140], ["M9", 88.940, 245.740],
  ["M9", 110.540, 43.340], ["M9", 110.540, 44.940], ["M9", 110.540, 46.540], ["M9", 110.540, 48.140],
  ["M9", 110.540, 49.740], ["M9", 110.540, 51.340], ["M9", 110.540, 86.540], ["M9", 110.540, 88.140],
  ["M9", 110.540, 89.740], ["M9", 110.540, 91.340], ["M9", 110.540, 92.940], ["M9", 110.540, 94.540],
  ["M9", 110.540, 129.740], ["M9", 110.540, 131.340], ["M9", 110.540, 132.940], ["M9", 110.540, 134.540],
  ["M9", 110.540, 136.140], ["M9", 110.540, 137.740], ["M9", 110.540, 172.940], ["M9", 110.540, 174.540],
  ["M9", 110.540, 176.140], ["M9", 110.540, 177.740], ["M9", 110.540, 179.340], ["M9", 110.540, 180.940],
  ["M9", 110.540, 216.140], ["M9", 110.540, 217.740], ["M9", 110.540, 219.340], ["M9", 110.540, 220.940],
  ["M9", 110.540, 222.540], ["M9", 110.540, 224.140], ["M9", 110.540, 259.340], ["M9", 110.540, 260.940],
  ["M9", 110.540, 262.540], ["M9", 110.540, 264.140], ["M9", 110.540, 265.740], ["M9", 110.540, 267.340],
  ["M9", 132.140, 21.740], ["M9", 132.140, 23.340], ["M9", 132.140, 24.940], ["M9", 132.140, 26.540],
  ["M9", 132.140, 28.140], ["M9", 132.140, 29.740], ["M9", 132.140, 64.940], ["M9", 132.140, 66.540],
  ["M9", 132.140, 68.140], ["M9", 132.140, 69.740], ["M9", 132.140, 71.340], ["M9", 132.140, 72.940],
  ["M9", 132.140, 108.140], ["M9", 132.140, 109.740], ["M9", 132.140, 111.340], ["M9", 132.140, 112.940],
  ["M9", 132.140, 114.540], ["M9", 132.140, 116.140], ["M9", 132.140, 151.340], ["M9", 132.140, 152.940],
  ["M9", 132.140, 154.540], ["M9", 132.140, 156.140], ["M9", 132.140, 157.740], ["M9", 132.140, 159.340],
  ["M9", 132.140, 194.540], ["M9", 132.140, 196.140], ["M9", 132.140, 197.740], ["M9", 132.140, 199.340],
  ["M9", 132.140, 200.940], ["M9", 132.140, 202.540], ["M9", 132.140, 237.740], ["M9", 132.140, 239.340],
  ["M9", 132.140, 240.940], ["M9", 132.140, 242.540], ["M9", 132.140, 244.140], ["M9", 132.140, 245.740],
  ["M9", 153.740, 43.340], ["M9", 153.740, 44.940], ["M9", 153.740, 46.540], ["M9", 153.740, 48.140],
  ["M9", 153.740, 49.740], ["M9", 153.740, 51.340], ["M9", 153.740, 86.540], ["M9", 153.740, 88.140],
  ["M9", 153.740, 89.740], ["M9", 153.740, 91.340], ["M9", 153.740, 92.940], ["M9", 153.740, 94.540],
  ["M9", 153.740, 129.740], ["M9", 153.740, 131.340], ["M9", 153.740, 132.940], ["M9", 153.740, 134.540],
  ["M9", 153.740, 136.140], ["M9", 153.740, 137.740], ["M9", 153.740, 172.940], ["M9", 153.740, 174.540],
  ["M9", 153.740, 176.140], ["M9", 153.740, 177.740], ["M9", 153.740, 179.340], ["M9", 153.740, 180.940],
  ["M9", 153.740, 216.140], ["M9", 153.740, 217.740], ["M9", 153.740, 219.340], ["M9", 153.740, 220.940],
  ["M9", 153.740, 222.540], ["M9", 153.740, 224.140], ["M9", 153.740, 259.340], ["M9", 153.740, 260.940],
  ["M9", 153.740, 262.540], ["M9", 153.740, 264.140], ["M9", 153.740, 265.740], ["M9", 153.740, 267.340],
  ["M9", 175.340, 21.740], ["M9", 175.340, 23.340], ["M9", 175.340, 24.940], ["M9", 175.340, 26.540],
  ["M9", 175.340, 28.140], ["M9", 175.340, 29.740], ["M9", 175.340, 64.940], ["M9", 175.340, 66.540],
  ["M9", 175.340, 68.140], ["M9", 175.340, 69.740], ["M9", 175.340, 71.340], ["M9", 175.340, 72.940],
  ["M9", 175.340, 108.140], ["M9", 175.340, 109.740], ["M9", 175.340, 111.340], ["M9", 175.340, 112.940],
  ["M9", 175.340, 114.540], ["M9", 175.340, 116.140], ["M9", 175.340, 151.340], ["M9", 175.340, 152.940],
  ["M9", 175.340, 154.540], ["M9", 175.340, 156.140], ["M9", 175.340, 157.740], ["M9", 175.340, 159.340],
  ["M9", 175.340, 194.540], ["M9", 175.340, 196.140], ["M9", 175.340, 197.740], ["M9", 175.340, 199.340],
  ["M9", 175.340, 200.940], ["M9", 175.340, 202.540], ["M9", 175.340, 237.740], ["M9", 175.340, 239.340],
  ["M9", 175.340, 240.940], ["M9", 175.340, 242.540], ["M9", 175.340, 244.140], ["M9", 175.340, 245.740],
  ["M9", 196.940, 43.340], ["M9", 196.940, 44.940], ["M9", 196.940, 46.540], ["M9", 196.940, 48.140],
  ["M9", 196.940, 49.740], ["M9", 196.940, 51.340], ["M9", 196.940, 86.540], ["M9", 196.940, 88.140],
  ["M9", 196.940, 89.740], ["M9", 196.940, 91.340], ["M9", 196.940, 92.940], ["M9", 196.940, 94.540],
  ["M9", 196.940, 129.740], ["M9", 196.940, 131.340], ["M9", 196.940, 132.940], ["M9", 196.940, 134.540],
  ["M9", 196.940, 136.140], ["M9", 196.940, 137.740], ["M9", 196.940, 172.940], ["M9", 196.940, 174.540],
  ["M9", 196.940, 176.140], ["M9", 196.940, 177.740], ["M9", 196.940, 179.340], ["M9", 196.940, 180.940],
  ["M9", 196.940, 216.140], ["M9", 196.940, 217.740], ["M9", 196.940, 219.340], ["M9", 196.940, 220.940],
  ["M9", 196.940, 222.540], ["M9", 196.940, 224.140], ["M9", 196.940, 259.340], ["M9", 196.940, 260.940],
  ["M9", 196.940, 262.540], ["M9", 196.940, 264.140], ["M9", 196.940, 265.740], ["M9", 196.940, 267.340],
  ["M9", 218.540, 21.740], ["M9", 218.540, 23.340], ["M9", 218.540, 24.940], ["M9", 218.540, 26.540],
  ["M9", 218.540, 28.140], ["M9", 218.540, 29.740], ["M9", 218.540, 64.940], ["M9", 218.540, 66.540],
  ["M9", 218.540, 68.140], ["M9", 218.540, 69.740], ["M9", 218.540, 71.340], ["M9", 218.540, 72.940],
  ["M9", 218.540, 108.140], ["M9", 218.540, 109.740], ["M9", 218.540, 111.340], ["M9", 218.540, 112.940],
  ["M9", 218.540, 114.540], ["M9", 218.540, 116.140], ["M9", 218.540, 151.340], ["M9", 218.540, 152.940],
  ["M9", 218.540, 154.540], ["M9", 218.540, 156.140], ["M9", 218.540, 157.740], ["M9", 218.540, 159.340],
  ["M9", 218.540, 194.540], ["M9", 218.540, 196.140], ["M9", 218.540, 197.740], ["M9", 218.540, 199.340],
  ["M9", 218.540, 200.940], ["M9", 218.540, 202.540], ["M9", 218.540, 237.740], ["M9", 218.540, 239.340],
  ["M9", 218.540, 240.940], ["M9", 218.540, 242.540], ["M9", 218.540, 244.140], ["M9", 218.540, 245.740],
  ["M9", 240.140, 43.340], ["M9", 240.140, 44.940], ["M9", 240.140, 46.540], ["M9", 240.140, 48.140],
  ["M9", 240.140, 49.740], ["M9", 240.140, 51.340], ["M9", 240.140, 86.540], ["M9", 240.140, 88.140],
  ["M9", 240.140, 89.740], ["M9", 240.140, 91.340], ["M9", 240.140, 92.940], ["M9", 240.140, 94.540],
  ["M9", 240.140, 129.740], ["M9", 240.140, 131.340], ["M9", 240.140, 132.940], ["M9", 240.140, 134.540],
  ["M9", 240.140, 136.140], ["M9", 240.140, 137.740], ["M9", 240.140, 172.940], ["M9", 240.140, 174.540],
  ["M9", 240.140, 176.140], ["M9", 240.140, 177.740], ["M9", 240.140, 179.340], ["M9", 240.140, 180.940],
  ["M9", 240.140, 216.140], ["M9", 240.140, 217.740], ["M9", 240.140, 219.340], ["M9", 240.140, 220.940],
  ["M9", 240.140, 222.540], ["M9", 240.140, 224.140], ["M9", 240.140, 259.340], ["M9", 240.140, 260.940],
  ["M9", 240.140, 262.540], ["M9", 240.140, 264.140], ["M9", 240.140, 265.740], ["M9", 240.140, 267.340],
]

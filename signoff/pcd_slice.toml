include = "signoff/pcd_slice.limits.toml"
design = "designs/pcd_slice.json"

[vars]
stage = "final"

[files]
synth = "build/flow/pcd_slice/synth.v"
odb = "build/flow/pcd_slice/$stage.odb"
gds = "build/flow/pcd_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcd_slice_shift.sdc"]

# Port budgets: of the 0.888 ns cycle an input leaves 0.311 ns to the slice
# and an output 0.361 ns, the rest being the top's wire and register.
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ld_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "psum_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sign_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The top's queue SRAMs, for the bench in which the slice is tested
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "synthesis"
reason = "the clock gates that synthesis infers take scan_en on their test enable"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after global placement"

[power]
workload = "test=workload"

# The slice driven at its own ports, with every input free while its valid is
# low and the clock enable as short as the interface allows
[[extra_bench]]
top = "pcd_slice_tb"
files = ["tb/pcd_tb_model.sv", "tb/pcd_slice_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=extremes +seed=3", "+test=tight +seed=4", "+test=gated_reset +seed=5", "+test=reset +seed=6", "+test=gated_reset +seed=7"]

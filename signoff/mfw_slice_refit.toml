# ============================================================================
# mfw_slice_refit.toml : sign-off configuration of the refit slice
# ============================================================================

include = "signoff/mfw_slice_refit.limits.toml"
design  = "designs/mfw_slice.json"

# Power comes from the sustained workload; the idle comparison runs the
# power check again with -D power_run=idle.
[vars]
power_run = "workload"

# The base slice's synthesized netlist, laid out again in 164 rows
[files]
synth = "build/mfw_slice/synth.v"
def   = "build/mfw_slice_refit/final.def"
gds   = "build/mfw_slice_refit/final.gds"

# Only sizing and buffering may differ from the routed base slice. Its pins
# are placed again in the shorter outline, since none of them is a pin of the
# unit, so only the ports are held.
[frozen]
start = "build/mfw_slice/final.def"
keep  = ["ports", "logic"]

# Memories
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Port budgets, derived from the top's in the specification
[[timing.port]]
name      = ["ha_req_credit", "ha_wb_credit"]
modes     = ["func"]
input_ns  = [0.0, 0.390]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["ha_valid", "ha_wb", "ha_hdr*"]
modes     = ["func"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mfw_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfw_slice_shift.sdc"]

# Power from the top's sustained workload
[power]
workload = "test=$power_run"
from_ns  = "${power_run}_start_ns"
to_ns    = "${power_run}_end_ns"

# Scan, stitched after the first global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low and leaves scan_in unread"

# ============================================================================
# mfw_top.toml : sign-off configuration of the firewall top level
# ============================================================================

include = "signoff/mfw_top.limits.toml"
design  = "design.json"
patience = 4

# Power comes from the sustained workload; the idle comparison runs the
# power check again with -D power_run=idle. The slice is read from its
# routed views, or from the trial views of its placement with
# -D slice_views=views.
[vars]
power_run   = "workload"
slice_views = "final_views"

[files]
synth = "build/mfw_top/synth.v"
def   = "build/mfw_top/final.def"
gds   = "build/mfw_top/final.gds"

# Memories and the hardened slice
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "mfw_slice"
lef  = "build/mfw_slice/$slice_views/mfw_slice.lef"
gds  = "build/mfw_slice/final.gds"
lib  = { slow = "build/mfw_slice/$slice_views/mfw_slice_slow.lib", typical = "build/mfw_slice/$slice_views/mfw_slice_typical.lib", fast = "build/mfw_slice/$slice_views/mfw_slice_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mfw_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfw_top_shift.sdc"]

# Power from the sustained workload
[power]
workload = "test=$power_run"
from_ns  = "${power_run}_start_ns"
to_ns    = "${power_run}_end_ns"

# AXI reset into the core domain
[[crossing]]
scheme = "synchroniser"
from   = ["axi_aresetn"]
modes  = ["func"]
reason = "axi_aresetn is read by the clk-domain divider and output force through two registers, since its 600 ps input delay left one clk cycle no window under the clock paths' derates"

# Scan, stitched after the first global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low and leaves scan_in unread"

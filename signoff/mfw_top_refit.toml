# ============================================================================
# mfw_top_refit.toml : sign-off configuration of the refit top level
# ============================================================================

include = "signoff/mfw_top_refit.limits.toml"
design  = "design.json"
patience = 4

# Power comes from the sustained workload; the idle comparison runs the
# power check again with -D power_run=idle. The refit slice is read from its
# routed views.
[vars]
power_run   = "workload"
slice_views = "final_views"

# The base top's synthesized netlist, laid out again in 1,350 rows
[files]
synth = "build/mfw_top/synth.v"
def   = "build/mfw_top_refit/final.def"
gds   = "build/mfw_top_refit/final.gds"

# Only sizing and buffering may differ from the routed base top. West, north
# and east pins keep their shapes against the north edge, which the die's
# origin does not, so their coordinates are held by scripts/check_pins.py
# and only their edge and order here.
[frozen]
start = "build/mfw_top/final.def"
keep  = ["ports", "logic", "pin_order"]

# Memories and the hardened slice
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name   = "mfw_slice"
report = "build/signoff_slice_refit/report.json"
lef    = "build/mfw_slice_refit/$slice_views/mfw_slice.lef"
gds    = "build/mfw_slice_refit/final.gds"
lib    = { slow = "build/mfw_slice_refit/$slice_views/mfw_slice_slow.lib", typical = "build/mfw_slice_refit/$slice_views/mfw_slice_typical.lib", fast = "build/mfw_slice_refit/$slice_views/mfw_slice_fast.lib" }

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

# Feed points under a bump array of 43.2 um for each rail, the two rails
# offset by half a pitch, on the M9 straps: the base top's points that lie
# inside the refit outline, whose straps keep their x. scripts/power_sources.py
# gives them again from build/mfw_top_refit/final.def.
sources.VDD = [
  ["M9", 29.400, 21.600], ["M9", 29.400, 64.800], ["M9", 29.400, 108.000],
  ["M9", 29.400, 151.200], ["M9", 29.400, 194.400], ["M9", 29.400, 237.600],
  ["M9", 29.400, 280.800], ["M9", 29.400, 324.000], ["M9", 72.600, 21.600],
  ["M9", 72.600, 64.800], ["M9", 72.600, 108.000], ["M9", 72.600, 151.200],
  ["M9", 72.600, 194.400], ["M9", 72.600, 237.600], ["M9", 72.600, 280.800],
  ["M9", 72.600, 324.000], ["M9", 115.800, 21.600], ["M9", 115.800, 64.800],
  ["M9", 115.800, 108.000], ["M9", 115.800, 151.200], ["M9", 115.800, 194.400],
  ["M9", 115.800, 237.600], ["M9", 115.800, 280.800], ["M9", 115.800, 324.000],
  ["M9", 159.000, 21.600], ["M9", 159.000, 64.800], ["M9", 159.000, 108.000],
  ["M9", 159.000, 151.200], ["M9", 159.000, 194.400], ["M9", 159.000, 237.600],
  ["M9", 159.000, 280.800], ["M9", 159.000, 324.000], ["M9", 202.200, 21.600],
  ["M9", 202.200, 64.800], ["M9", 202.200, 108.000], ["M9", 202.200, 151.200],
  ["M9", 202.200, 194.400], ["M9", 202.200, 237.600], ["M9", 202.200, 280.800],
  ["M9", 202.200, 324.000], ["M9", 245.400, 21.600], ["M9", 245.400, 64.800],
  ["M9", 245.400, 108.000], ["M9", 245.400, 151.200], ["M9", 245.400, 194.400],
  ["M9", 245.400, 237.600], ["M9", 245.400, 280.800], ["M9", 245.400, 324.000],
  ["M9", 267.000, 21.600], ["M9", 267.000, 64.800], ["M9", 267.000, 108.000],
  ["M9", 267.000, 151.200], ["M9", 267.000, 194.400], ["M9", 267.000, 237.600],
  ["M9", 267.000, 280.800], ["M9", 267.000, 324.000],
]
sources.VSS = [
  ["M9", 48.200, 21.600], ["M9", 48.200, 64.800], ["M9", 48.200, 108.000],
  ["M9", 48.200, 151.200], ["M9", 48.200, 194.400], ["M9", 48.200, 237.600],
  ["M9", 48.200, 280.800], ["M9", 48.200, 324.000], ["M9", 91.400, 21.600],
  ["M9", 91.400, 64.800], ["M9", 91.400, 108.000], ["M9", 91.400, 151.200],
  ["M9", 91.400, 194.400], ["M9", 91.400, 237.600], ["M9", 91.400, 280.800],
  ["M9", 91.400, 324.000], ["M9", 134.600, 21.600], ["M9", 134.600, 64.800],
  ["M9", 134.600, 108.000], ["M9", 134.600, 151.200], ["M9", 134.600, 194.400],
  ["M9", 134.600, 237.600], ["M9", 134.600, 280.800], ["M9", 134.600, 324.000],
  ["M9", 177.800, 21.600], ["M9", 177.800, 64.800], ["M9", 177.800, 108.000],
  ["M9", 177.800, 151.200], ["M9", 177.800, 194.400], ["M9", 177.800, 237.600],
  ["M9", 177.800, 280.800], ["M9", 177.800, 324.000], ["M9", 221.000, 21.600],
  ["M9", 221.000, 64.800], ["M9", 221.000, 108.000], ["M9", 221.000, 151.200],
  ["M9", 221.000, 194.400], ["M9", 221.000, 237.600], ["M9", 221.000, 280.800],
  ["M9", 221.000, 324.000], ["M9", 264.200, 21.600], ["M9", 264.200, 64.800],
  ["M9", 264.200, 108.000], ["M9", 264.200, 151.200], ["M9", 264.200, 194.400],
  ["M9", 264.200, 237.600], ["M9", 264.200, 280.800], ["M9", 264.200, 324.000],
]

# AXI4-Lite byte offsets
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word and address bits 1 and 0 are ignored, as the interface document states"

# AXI reset into the core domain
[[crossing]]
scheme = "synchroniser"
from   = ["axi_aresetn"]
modes  = ["func"]
reason = "axi_aresetn is read by the clk-domain divider and output force through two registers, since its 600 ps input delay left one clk cycle no window under the clock paths' derates"

# Coverage
[[coverage.exclude]]
module = "mfw_tbl_ctl"
text   = ["if (!request) begin"]
reason = "STATE_DONE is entered at an axi_step, the register file drops its request at the next rising edge of axi_clk because it then sees core_done, and the next axi_step comes after that edge; an AXI reset clears the request and a core reset forces STATE_IDLE, so no input finds the request still high in STATE_DONE"

# Scan, stitched after the first global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low and leaves scan_in unread"

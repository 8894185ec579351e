include = ["signoff/hiz_cluster.limits.toml", "signoff/hiz_cluster.bumps.toml"]
design = "designs/hiz_cluster.json"
patience = 2

# axi_clk is clk divided by two outside the cluster, edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/hiz_cluster/synth.v"
def = "build/hiz_cluster/final.def"
gds = "build/hiz_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz_cluster.shift.sdc"]

# reset and test ports, which the specification's interfaces leave out
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift runs at 10 ns, and the ports keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["models/hiz_macro_stats_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "hiz_slice"
lef = "build/hiz_slice/views/hiz_slice.lef"
gds = "build/hiz_slice/final.gds"
lib = { slow = "build/hiz_slice/views/hiz_slice_slow.lib", typical = "build/hiz_slice/views/hiz_slice_typical.lib", fast = "build/hiz_slice/views/hiz_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Bumps stand 50 um apart on each rail, VSS half a pitch off VDD both ways, in
# rows that fit the die. Each 16 um pad lands on the M9 straps of its rail under
# it (6.25 um pitch, 1.6 um wide) and feeds them at points 2 um apart along the
# pad. The points are written to hiz_cluster.bumps.toml by scripts/bump_sources.py
# from the routed top's DEF (make bump-sources).
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

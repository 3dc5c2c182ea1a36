include = ["signoff/monsoon_noc.limits.toml"]
design = "design.json"

# The partition's views; -D port_views=FOLDER points the top at another set
[vars]
port_views = "build/monsoon_port/views"

[files]
synth = "build/monsoon_noc/synth/monsoon_noc.v"
def = "build/monsoon_noc/final/monsoon_noc.def"
gds = "build/monsoon_noc/final/monsoon_noc.gds"

# The spare cells go into the patched layout, which is release 1.3's, so every cell of that
# layout keeps its place and the clock tree stays as it was. The functional patch of release 1.1
# on the release 1.0 layout, which make rebuilds in build/base, comes before it; the cells that
# the patch removes are listed with their reasons in signoff/monsoon_noc.frozen.toml, which the
# patch writes and checks, and which this file no longer includes, because they are not in
# this start.
[frozen]
start = "build/monsoon_noc/patch/monsoon_noc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops and the clock gates, held off, that clock them are new cells on the clock tree"

[[mode]]
name = "func"
sdc = ["constraints/monsoon_noc.func.sdc"]
vars = { scan_enable = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/monsoon_noc.shift.sdc"]

# Budgets of the other ports, derived in the timing document
[[timing.clock]]
name = "clk_scan_*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = "align"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "monsoon_port"
lef = "$port_views/monsoon_port.lef"
gds = "build/monsoon_port/final/monsoon_port.gds"
lib = { slow = "$port_views/monsoon_port_slow.lib", typical = "$port_views/monsoon_port_typical.lib", fast = "$port_views/monsoon_port_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "build/macros/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/macros/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_bank_n", "rst_axi_n"]
modes = ["func"]
reason = "reset pins may assert at any time and enter two-register synchronizers on clk_core"

# Power sources: the bump points on the M7 straps, to be given by the power grid scripts

# Activity for power: the shuffle's measured window of the workload run
[power]
workload = "test=workload"
from_ns = "shuffle_from_ns"
to_ns = "shuffle_to_ns"

# AXI4-Lite pins that the register map leaves without function
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every response is OKAY, as the interface's AXI4-Lite section states"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "protection and strobes are ignored and registers are word aligned, as the interface's AXI4-Lite section states"

# Lockup latches where a scan chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a scan step for half a period where a chain passes from one clock to another, open while the launching clock is low"

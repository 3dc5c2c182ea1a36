include = ["signoff/monsoon_port.limits.toml"]
design = "designs/monsoon_port.json"

[files]
synth = "build/monsoon_port/synth/monsoon_port.v"
def = "build/monsoon_port/final/monsoon_port.def"
gds = "build/monsoon_port/final/monsoon_port.gds"

# The spare cells go into the routed layout that the timing ECO leaves, which is release 1.3's,
# so every cell of that layout keeps its place and the clock tree stays as it was.
[frozen]
start = "build/monsoon_port/eco/monsoon_port.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops and the clock gates, held off, that clock them are new cells on the clock tree"

[[mode]]
name = "func"
sdc = ["constraints/monsoon_port.func.sdc"]
vars = { scan_enable = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/monsoon_port.shift.sdc"]

# Port budgets, derived in the timing document
[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "sync_*"
modes = ["func"]
input_ns = [0.0, 0.65]

# Tied at the top, so no edge arrives; 1 ps is the least budget that keeps the paths timed
[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.0, 0.001]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "clk_*_o"
modes = ["func"]
output_ns = [0.5, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "bank_*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

# The scan clock leaves as data, and its falling edge is captured half a period later
[[timing.port]]
name = "clk_*_o"
modes = ["shift"]
output_ns = [0.5, 4.41]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.v"]

# The top's memories, which the partition's bench simulates around it
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[timing.offset]]
name = ["u_clocks.half_divider*", "u_clocks.bank_divider*"]
reason = "the dividers are clocked from the clk_core pin, ahead of the tree, so that the divided clocks trail clk_core by the offset alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# Power sources: the supply points of the partition's grid, to be given by the power grid scripts

# Activity for power: the shuffle's measured window of the workload run
[power]
workload = "test=workload"
from_ns = "shuffle_from_ns"
to_ns = "shuffle_to_ns"

# Lockup latches where a scan chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds a scan step for half a period where a chain passes from one clock to another, open while the launching clock is low"

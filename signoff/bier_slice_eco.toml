include = "signoff/bier_slice.limits.toml"
design = "build/eco/src/designs/bier_slice.json"

[files]
synth = "build/eco/bier_slice/1_synth.v"
def = "build/eco/bier_slice/6_final.def"
gds = "build/eco/bier_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bier_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bier_slice.sdc"]

# PORT BUDGETS
# Every slice port meets a register of the top, which needs at most 30% of the period outside the slice.
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["live_up*"]
input_pct = [0, 50]

# POWER
# The workload binds three full rows before its traffic, and its table writes take most of the run. Power, and
# the drop analysis with it, is taken over the traffic alone, whose span the run prints.
[power]
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

# The slice is tested inside the top, whose egress tables need their models too.
[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# FROZEN BASE
# The ECO is patched into the base's routed database: its clock tree, ports, pins, their order and the outline
# stay as they were.
[frozen]
start = "build/bier_slice/6_final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["eco_ingress_seen_q"]
reason = "eco_ingress_seen_q is the new sticky flag of status bit 1, a scan flop on the clock leaf and scan chain of the drop flag beside it"

# ECO SIZE
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# RESERVED PORTS
[[allow]]
what = "constant_output"
names = ["stat_flags[2]", "stat_flags[3]"]
reason = "status bits 2 and 3 are reserved and read 0"

[[allow]]
what = "unread_input"
names = ["stat_clear[2]", "stat_clear[3]"]
reason = "the clears of the reserved status bits are wired through the top already"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset from the top's synchronizer and has no reset bypass of its own, so test_mode has nothing to select here"

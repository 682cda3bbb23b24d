include = "signoff/bier_frr.limits.toml"
design = "build/eco/src/designs/bier_frr.json"

# The top's own RTL is the base's and the slices are boxes in its synthesis, so the base's netlist is also
# the patched RTL's.
[files]
synth = "build/bier_frr/1_synth.v"
def = "build/eco/bier_frr/6_final.def"
gds = "build/eco/bier_frr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bier_frr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bier_frr.sdc"]

# POWER
# The workload binds three full rows before its traffic, and its table writes take most of the run. Power, and
# the drop analysis with it, is taken over the traffic alone, whose span the run prints.
[power]
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "bier_slice"
lef = "build/eco/bier_slice/views/bier_slice.lef"
gds = "build/eco/bier_slice/6_final.gds"
lib = { slow = "build/eco/bier_slice/views/bier_slice_ss.lib", typical = "build/eco/bier_slice/views/bier_slice_tt.lib", fast = "build/eco/bier_slice/views/bier_slice_ff.lib" }
report = "build/signoff/bier_slice_eco/report.json"
model = ["build/eco/src/rtl/bier_pkg.sv", "build/eco/src/rtl/bier_clock_gate.sv", "build/eco/src/rtl/bier_sram_64x256.sv", "build/eco/src/rtl/bier_lowest_id.sv", "build/eco/src/rtl/bier_engine.sv", "build/eco/src/rtl/bier_slice_fifo.sv", "build/eco/src/rtl/bier_table_write.sv", "build/eco/src/rtl/bier_slice.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb.u_core_reset_sync.stage1"]
reason = "the APB side learns of a core reset through its own two-flop synchronizer of the raw pin"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the pins drive the resets directly and the tester holds them steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized by the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized by the two-flop reset synchronizer of pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "the APB request enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "address, data and direction are held from the request until the acknowledge returns, and clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack"]
reason = "the acknowledge returns to pclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "read data and error are held while the acknowledge is high, and pclk takes them only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["g_slice[*].u_slice.stat_flags"]
to = ["g_slice[*].u_spine.status"]
reason = "status bits 2 and 3 of each slice are tied to 0, so the slice's view gives them no clock; bits 0 and 1 are slice registers on clk"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en holds every scan flop on its functional input, so nothing on scan_in is captured, and the constraints cut these paths; the shift mode times them against clk"

# FROZEN BASE
# The top's cells, places and wires are the base's: its status registers already capture status bit 1 of every
# slice, so the ECO adds no cell here. Two buffers on status bit 1 of slice 0 become SLVT cells of the same size,
# so the netlist is not frozen.
[frozen]
start = "build/bier_frr/6_final.def"
keep = ["clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
reason = "the ECO changes the slices alone"

# ECO SIZE
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 30

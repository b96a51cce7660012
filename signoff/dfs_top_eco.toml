include = ["signoff/dfs_top.limits.toml", "signoff/dfs_top.sources.toml"]
name = "dfs_top_eco"
design = "designs/dfs_top.json"

# the base revision's routed database, the folder that the ECO script writes,
# and the views of the partitions' ECO databases
[vars]
base = "build/dfs_top"
eco = "build/dfs_top_eco"
views = "build/dfs_top_eco/views"

# the ECO netlist is proved against the frozen one, not against synthesis
[files]
synth = "$base/results/asap7/dfs_top/base/6_final.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]

# hold uncertainty and the transition limit of the ECO revision
[[mode]]
name = "func"
sdc = ["constraints/dfs_top_func.sdc"]
vars = { hold_uncertainty = "10", max_transition = "90" }

[[mode]]
name = "shift"
sdc = ["constraints/dfs_top_shift.sdc"]
vars = { hold_uncertainty = "10", max_transition = "90" }

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.010, 0.028]

# functional pins keep their SoC budgets while the tester shifts
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "tx_blank*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.25]

# scan pins take the partition budget in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 60]
output_pct = [0, 60]

# hardened partitions, their ECO revisions
[[macro]]
name = "dfs_slice"
lef = "$views/dfs_slice.lef"
gds = "build/dfs_slice_eco/final.gds"
lib = { slow = "$views/dfs_slice_slow.lib", typical = "$views/dfs_slice_typ.lib", fast = "$views/dfs_slice_fast.lib" }

[[macro]]
name = "dfs_classifier"
lef = "$views/dfs_classifier.lef"
gds = "build/dfs_classifier_eco/final.gds"
lib = { slow = "$views/dfs_classifier_slow.lib", typical = "$views/dfs_classifier_typ.lib", fast = "$views/dfs_classifier_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# The frozen netlist already holds the chains, so equiv compares them too.
# rtl still compares the final netlist in functional mode only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "flops are swapped for scan flops after synthesis and the chains are stitched after global placement, so the scan outputs are tied low in the RTL"

# clock domain crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n"]
reason = "with scan_en held high every flop takes its scan input, and each chain stays in one clock domain, so no functional crossing is live while shifting"

[[crossing]]
scheme = "static"
from = ["u_classifier.det_data"]
to = ["u_report_merge.detection_q"]
reason = "bits 3:0 and 63:59 of the detection word are zero by the interface specification (Detection word), tied inside the classifier, so they carry no clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through the dfs_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q"]
reason = "access request from the ring side, two-stage dfs_sync in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.busy_q", "u_ring_node.ack_q", "core_rst_distributed_n"]
reason = "core busy, acknowledge and reset state, two-stage dfs_sync in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write_q", "u_ring_node.request_addr_q", "u_ring_node.request_wdata_q"]
reason = "request fields held by the ring side while the request is high, taken by the core when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_error_q", "u_ring_node.core_rdata_q"]
reason = "response held by the core side while the acknowledge is high, taken by the ring side when the synchronized acknowledge completes the access"

# ECO limits, in percent of the frozen database's standard cells: the ECO's
# placed_cells (taps, fill and decap aside) less those added, plus those removed
[[goal]]
figure = "eco_added_resized_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2

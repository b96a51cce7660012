include = "signoff/dfs_slice.limits.toml"
name = "dfs_slice_eco"
design = "designs/dfs_slice.json"

# the base revision's routed database, and the folder that the ECO script writes
[vars]
base = "build/dfs_slice"
eco = "build/dfs_slice_eco"

# the ECO netlist is proved against the frozen one, not against synthesis
[files]
synth = "$base/final.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]

# hold uncertainty and the transition limit of the ECO revision
[[mode]]
name = "func"
sdc = ["constraints/dfs_slice_func.sdc"]
vars = { hold_uncertainty = "10", max_transition = "90" }

[[mode]]
name = "shift"
sdc = ["constraints/dfs_slice_shift.sdc"]
vars = { hold_uncertainty = "10", max_transition = "90" }

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.028]

# partition pins, 60% of the period outside, and the hold budgets of the
# inputs that the top drives (percent of 941 ps: 55, 50, 30, 20 and 10 ps)
[[timing.port]]
name = "*"
input_pct = [5.85, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dwell_*"
input_pct = [5.32, 60]

[[timing.port]]
name = "smp_i*"
input_pct = [3.19, 60]

[[timing.port]]
name = "smp_q*"
input_pct = [3.19, 60]

[[timing.port]]
name = "smp_valid*"
input_pct = [3.19, 60]

[[timing.port]]
name = "evt_ready"
input_pct = [2.13, 60]

[[timing.port]]
name = "cfg_in_*"
input_pct = [1.07, 60]

[[timing.port]]
name = "smp_retune_*"
input_pct = [0, 60]

[[timing.port]]
name = "ts_value*"
input_pct = [0, 60]

[[timing.port]]
name = "txb_blank"
input_pct = [0, 60]

[[timing.port]]
name = "slice_index*"
input_pct = [0, 60]

[[timing.port]]
name = "core_rst_n"
input_pct = [0, 60]

[[timing.port]]
name = "scan_*"
input_pct = [0, 60]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# the classifier's SRAM, for the top-level testbench in which the slice is tested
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

include = "signoff/dfs_slice.limits.toml"
design = "designs/dfs_slice.json"

[files]
synth = "build/dfs_slice/results/asap7/dfs_slice/base/1_2_yosys.v"
odb = "build/dfs_slice/results/asap7/dfs_slice/base/6_final.odb"
gds = "build/dfs_slice/results/asap7/dfs_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfs_slice_shift.sdc"]

[timing]
max_slew_ns = 0.120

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and the chains are stitched after global placement, so the scan outputs are tied low in the RTL"

include = "signoff/dfs_classifier.limits.toml"
design = "designs/dfs_classifier.json"

[files]
synth = "build/dfs_classifier/results/asap7/dfs_classifier/base/1_2_yosys.v"
odb = "build/dfs_classifier/results/asap7/dfs_classifier/base/6_final.odb"
gds = "build/dfs_classifier/results/asap7/dfs_classifier/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfs_classifier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfs_classifier_shift.sdc"]

[timing]
max_slew_ns = 0.120

# partition pins, 60% of the period outside, and the hold budgets of the
# inputs that the top drives (percent of 941 ps: 60 and 15 ps)
[[timing.port]]
name = "*"
input_pct = [6.38, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hist*_req_ready"
input_pct = [1.60, 60]

[[timing.port]]
name = "hist*_rsp_*"
input_pct = [0, 60]

[[timing.port]]
name = "ts_value*"
input_pct = [0, 60]

[[timing.port]]
name = "det_ready"
input_pct = [0, 60]

[[timing.port]]
name = "cfg_in_*"
input_pct = [0, 60]

[[timing.port]]
name = "core_rst_n"
input_pct = [0, 60]

[[timing.port]]
name = "scan_*"
input_pct = [0, 60]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# the slice's SRAMs, for the top-level testbench in which the classifier is tested
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and the chains are stitched after global placement, so the scan outputs are tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["det_data[0]", "det_data[1]", "det_data[2]", "det_data[3]", "det_data[59]", "det_data[60]", "det_data[61]", "det_data[62]", "det_data[63]"]
reason = "bits 3:0 and 63:59 of the detection word are zero by the interface specification (Detection word), so the register behind them is constant"

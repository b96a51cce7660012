kind = "block"
kit = "asap7"
cells = 18000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.028]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "tx_blank*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_max_agc_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_readout_cycles"
max = 64

[[goal]]
figure = "bench_lookback_depth"
min = 8
max = 24

[[goal]]
figure = "bin_latency_over_depth_cycles"
value = "bench_max_bin_latency_cycles - bench_lookback_depth"
max = 0

[[goal]]
figure = "accept_interval_over_half_depth_cycles"
value = "bench_accept_interval_cycles - bench_lookback_depth / 2"
max = 0

[[goal]]
figure = "die_area_um2"
max = 72200

[[goal]]
figure = "die_aspect_from_two"
value = "die_width_um / die_height_um - 2"
min = -0.005
max = 0.005

# station correlator, from its specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[[corner]]
name = "SS"                     # 0.63 V, 100 C: setup

[[corner]]
name = "TT"                     # power and clock slew

[[corner]]
name = "FF"                     # hold

[limits]
ir_drop_pct = 3.0               # static, each rail

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram7_256x32 = 1.0

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.891               # 28 x 40.08 MHz

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.782

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]    # scan shift, and the capture cycle between shifts
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# ports

[[timing.port]]
name = ["theta_*", "bx_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["phi_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency from the workload

[[goal]]
figure = "bench_results_per_crossing"
min = 24.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 9.0

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0.0

# outline: 56% utilization of the frozen design's cells (as scan
# flip-flops) and 18 SRAM macros, about 2:1, with the core margin

[[goal]]
figure = "die_area_um2"
max = 57600.0

# manor_tp, the top level with eight manor_tile partitions and ten SRAM macros
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own 12,000-cell estimate

[limits]
ir_drop_pct = 2.1                  # top share of 3% at 1.25x power-virus power (2.4% at measured power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
workload = "test=virus"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["mx_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_hits_per_cycle"
min = 8.0

[[goal]]
figure = "bench_clusters_per_cycle"
min = 2.0

# manor_tile, the cluster partition placed eight times in manor_tp
kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.3                  # tile share of 3% at 1.25x power-virus power (2.4% at measured power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
workload = "test=virus"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

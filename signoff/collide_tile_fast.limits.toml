# Abacus-LBM collide tile, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the tile's estimate of 27,000

[limits]
ir_drop_pct = 0.4              # of the 2% per rail; the top holds the other 1.6%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

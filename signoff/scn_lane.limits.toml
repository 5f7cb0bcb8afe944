# scn_lane: the specification's limits for the hardened carrier lane
kind = "block"
kit = "ihp-sg13g2"
cells = 8000                      # twice the lane's own estimate of 4,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 0.5                 # the lane's share of 3% per rail

# Clocks. Shift binds every clock to 25 MHz, so it comes first.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

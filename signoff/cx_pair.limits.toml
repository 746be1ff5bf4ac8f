# Ceroxylon-EC partition: one wire pair's echo and NEXT canceller
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000 of one partition

[limits]
ir_drop_pct = 1.5              # with the top's 1.4%, the sum stays under the block's 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_eng"
modes = ["func"]
period_ns = 7.272              # 137.5 MHz at the slow corner
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "clk_eng"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

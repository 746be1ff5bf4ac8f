# Ceroxylon-EC top level: crossings, fan-out, sequencing, replica alignment, register port
kind = "block"
kit = "ihp-sg13g2"
cells = 18000                  # twice the planned 9,000 of the top's own logic

[limits]
ir_drop_pct = 1.4              # with the partition's 1.5%, the sum stays under the block's 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_eng"
modes = ["func"]
period_ns = 7.272              # 137.5 MHz at the slow corner
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "tx_sym_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slc_err_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "replica_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_block_cycles"        # engine cycles per block, sustained
max = 16

[[goal]]
figure = "bench_replica_latency"     # symbol periods from a symbol's entry to its replica
min = 52
max = 52

[[goal]]
figure = "bench_sustained_blocks"    # blocks checked bit-exact in the sustained run
min = 1024

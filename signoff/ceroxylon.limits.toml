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

# The outline fixed at RTL freeze: at least the 5,894,033 um2 core that 52%
# of the synthesised cells and macros gives, at most the 4,875 x 1,232 um die
# laid out from it.
[[goal]]
figure = "die_area_um2"
min = 5894033
max = 6010000

# Writeback in the sustained run. A row is one pair's 128-bit coefficient row;
# each accepted block owes 16 rows in each of the four pairs, each written at
# its scheduled cycle.
[[goal]]
figure = "bench_writeback_dropped"   # rows due and never written
max = 0

[[goal]]
figure = "bench_writeback_deferred"  # rows written later than their scheduled cycle
max = 0

[[goal]]
figure = "writeback_rows_missing"    # rows due less rows written on time
value = "bench_writeback_rows_due - bench_writeback_rows"
min = 0
max = 0

[[goal]]
figure = "bench_writeback_rows_due"  # 1,024 blocks x 16 rows x 4 pairs at least
min = 65536

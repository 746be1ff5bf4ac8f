=================
Trial synthesis
=================

The first synthesis of the full design (ORFS Yosys with ``ABC_AREA = 1``,
hierarchy kept, slow corner, 7,272 ps) gave these counts. Cells include the
buffers that ABC inserts, which the floorplan stage removes again. The
partition's area includes its four macros (210,484 um2); without the
macros and the ABC buffers it holds 34,728 cells of 505,956 um2.

========================  ========  ==========  ==========  ===============
Level                     Cells     Buffers     Area (um2)  Plan (cells)
========================  ========  ==========  ==========  ===============
``cx_pair`` (one)         36,008    2,552       733,921     17,000
``ceroxylon`` own         10,059    1,368       208,638     9,000
block, four partitions    154,091                           77,000
========================  ========  ==========  ==========  ===============

After buffer removal and placement the partition holds 36,494 cells of
519,103 um2. Its flops (4,500) are the 1,200-bit history, the per-column
half sums and accumulators, the four column-group copies of each row and
the LMS pipeline. The product selects and four-lane sums of 8 lanes by 16
columns are 19,200 of the cells, because the kit has no adder cell.

Choice of COLUMNS
=================

The partition is already twice the 17,000 cells of the estimate at
COLUMNS = 16, and every further column adds a column of products, sums
and an accumulator. COLUMNS therefore stays at 16, the value nearest to the
estimate within 16 to 24. The window and history follow from it (96 and 32
symbols, 148 and 84 with the update history), and the replica is read at
52 = 3 x 16 + 4.

Latency budget at COLUMNS = 16
==============================

The first replica of a block is due 37 periods after its last symbol. The
pipeline of the plan's budget needs 31.3, and the top-level testbench
measures every replica at exactly 52 periods. In the RTL the ping-pong half
is written 6 ``clk_sym`` edges before its read start at the nominal clocks,
and 4 edges before it with ``clk_eng`` slowed to 8.0 ns.

Sizes that follow
=================

The partition was grown from the plan's 1,060 x 960 um to 1,171.2 x
1,081.08 um, where its cells and macros fill 58% of the core at placement.
Four partitions, three 20 um channels, a 120 um west end and 140 um of
north and south strips make a top of about 4,864 x 1,221 um (4.0:1), where
the cells of both levels and the 16 macros fill about 52% of the core, the
starting utilization of the specification.

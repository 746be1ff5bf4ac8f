==========================
Partition to clock tree
==========================

After placement the partition took full scan and a clock tree, each stage
saving its database.

=================  ======  ======  ================  =========  ==========
Stage              Cells   Util.   WNS / TNS (ns)    Hold (ns)  Overflow
=================  ======  ======  ================  =========  ==========
placement          39,548  0.600   +0.254 / 0        -0.28      340
scan               41,216  0.662   -1.372 / -281     -0.236
clock tree         42,705  0.687   -0.007 / -0.007   +0.049
global route                       -1.19                        280 (47.5%)
=================  ======  ======  ================  =========  ==========

Scan swaps all 4,533 flops for ``sg13g2_sdfrbpq_1`` and stitches four chains
of 1,133 or 1,134 by location. The clock tree builds the SRAM clocks from
their own root, so the macros' ``A_CLK`` arrives at 1.49 ns and the row
register on ``A_DOUT`` at 1.94 ns. The read path (5.52 ns in the macro at
the slow corner) then closes with the 0.45 ns of skew in its favour.

Global routing reads 1.19 ns worse than after the tree, which the kit's
notes expect at this stage, and overflows by 280 (Metal4 180, Metal2 100, at
most one track a cell), beside the middle macros. Detailed routing, the
GDS and the partition's routed views were not reached in this session.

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
global route                       -1.45 (best)                 26 (best)
=================  ======  ======  ================  =========  ==========

Scan swaps all 4,533 flops for ``sg13g2_sdfrbpq_1`` and stitches four chains
of 1,133 or 1,134 by location. The clock tree builds the SRAM clocks from
their own root, so the macros' ``A_CLK`` arrives at 1.49 ns and the row
register on ``A_DOUT`` at 1.94 ns. The read path (5.52 ns in the macro at
the slow corner) then closes with the 0.45 ns of skew in its favour.

Global routing overflowed on every attempt, so detailed routing was never
started. Every overflowing net crosses the middle macros, where Metal1 to
Metal4 are blocked and Metal5 runs horizontally, so no vertical track exists
there.

=======  ========  ===========  ===================================================
Attempt  Overflow  WNS at GR    Cause left, and the change that followed
=======  ========  ===========  ===================================================
1        280       -1.19        334 accumulator cells in the west pin strips, their
                                sum nets over the macros; the scan stage moves
                                them into the east column
2, 3     37, 41    -1.28/-1.72  placement-repair buffers driving both bands, and
                                the first chain order; 29 nets split, chains
                                re-ordered
4        26        -1.45        the SRAM clock root over the macros (20); moved
                                into the column
5        39        -1.71        a clock-tree delay buffer net over the macros
                                (20), crowding where strip 1 meets the column
=======  ========  ===========  ===================================================

The worst path at global route is the ``rst_eng_n`` recovery path, where a
``buf_1`` drives 0.31 pF. The lasting fix belongs in the floorplan: fence
the accumulators in the east column, and keep the clock trunk and the
resizer's buffers from spanning both bands. The moves in the scan stage are
a stopgap. Detailed routing, the GDS and the partition's routed views were
not reached in this session. The scan flush (scripts/scan_flush) passes on
the scan-stage netlist, 2,284 shift cycles through all four chains, and
fails on the copy with chain 1 cut at link 500.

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

Global route without overflow
=============================

Two attempts in a second round took the overflow to zero. A trial that let
signals use TopMetal1, which runs vertically over the macros, was stopped at
placement: the requirements keep partition signals on Metal1 to Metal5.

=======  ========  ===========  ===================================================
Attempt  Overflow  WNS at GR    Cause left, and the change that followed
=======  ========  ===========  ===================================================
6        37        -1.638       corner of macro 1 and the column (``upper_sum``
                                over the macro, capacity 0), rows at the south
                                pins; reset recovery through seven ``buf_1``
                                stages of 0.6 ns each
7        0         -0.567       repaired to -0.247, hold +0.050
=======  ========  ===========  ===================================================

Attempt 6 split every net whose loads lie across the middle macros from its
driver, clocks included, and clustered the clock gates within 100 um. The
tree builder treats the 20 gates as macros and had clustered them across
1,446 um, so its branches spanned both bands. The SRAM clocks now reach
their macros through two buffers at the band mouths. The router still
reported, for instance::

    violation type: Vertical congestion
        srcs: net:upper_sum\[143\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (698.4000, 604.8000) - (705.6000, 612.0000) on Layer -

Every net from the upper band to the accumulators passes the east end of the
middle macros. Attempt 7 kept the column's first 60 um beside them free of
cells, set the Metal2 adjustment to 0.45 (from 0.55), spread the
accumulator cells that the placer had drawn west over the south half of the
column, and swapped the reset and scan-enable trees' buffers for
``sg13g2_buf_4``. The recovery path then read +0.886 ns after the tree, and
global routing took 26 s where attempt 6 took 17 minutes.

==========================  =========  =========
After the tree              Attempt 6  Attempt 7
==========================  =========  =========
setup WNS (ns)              -0.594     -0.817
setup TNS (ns)              -39.3      -5.15
worst path                  reset      ``half_sum`` to ``acc``
global route overflow       37         0
WNS at global route (ns)    -1.638     -0.567
==========================  =========  =========

Detailed route and GDS
======================

Detailed routing started from attempt 7's global route (grt.odb) and took
36 minutes on 8 threads to reach zero violations::

    [INFO DRT-0199]   Number of violations = 17928.
    [INFO DRT-0199]   Number of violations = 6892.
    [INFO DRT-0199]   Number of violations = 6351.
    [INFO DRT-0199]   Number of violations = 163.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Most first-pass violations were Metal2 shorts and spacing (4,670 and
5,246). The routed wires then broke the antenna rule on 20 nets, which the
global route's repair had not seen. The first antenna round moved routed
cells while it legalised the new diodes, and the router stopped on open
nets::

    [ERROR DRT-0206] checkConnectivity error.

With every routed cell locked while the diodes are legalised, two rounds
(27 diodes, then one more net) left no antenna violation and no router
violation. A routing figure that summed wire lengths stopped the stage once
after route.odb had been written, which cost one whole rerun; it is gone.

The final stage's own figures read setup +1.709 ns and hold -0.125 ns (20
removal checks from the ``rst_eng_n`` port). Sign-off disagrees: its setup
is -1.977 ns, on 37 endpoints from the upper band's ``half_sum`` flops to
the accumulators, and its hold passes. Those flops drive up to 426.9 fF
across the junction, over the 300 fF limit, so the global route's estimate
(-0.247 ns after repair) missed the routed wires by about 1.7 ns. The
final stage's timing figures are not to be trusted until they are compared
with sign-off's on the same parasitics, and no repair runs on the routed
wires yet.

Grid and clock slew
===================

The previous pass's sign-off found a VDD to VSS short on Metal5 at
(47.52, 143.64) and 1,002 DRC markers (M5.b 120, TV1.a 426, TV1.b 456).
All came from one cause: the Metal5 straps (40 um pitch) fell at a
different phase against the 3.78 um rows on each pitch, and where a strap
lay over a rail, the rail's stacked via to TopMetal1 put its Metal5 pad
inside or beside the strap, and its TopVia1 cuts beside the strap's own. A
script over the grid counted 918 pads within spacing of a strap of the
other grid. The straps now run at 37.8 um (ten rows), each centred midway
between two rails, and the count is 0. Sign-off then passed DRC, LVS and
routing.

The row register's clock pins had 304.5 ps of slew at the typical corner:
a crossing split buffer at the band mouth drove four flops 700 um away
(226 fF of wire). Split buffers are now sg13g2_buf_8, and loads more than
150 um from theirs get one more buffer at their centre. Clock slew then
passed; port skew did not (0.695 ns, the update block's write-data
registers).

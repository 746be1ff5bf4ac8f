=========================
Top level to clock tree
=========================

The top was placed with the partitions as hardened blocks, their views
written from the partition's scan database one corner per session. Scan,
the clock tree and repair followed, each stage saving its database.

=================  ======  ======  ==============  =========  ==========
Stage              Cells   Util.   WNS / TNS (ns)  Hold (ns)  Overflow
=================  ======  ======  ==============  =========  ==========
placement          12,397  0.887   +0.128 / 0                 0 (17.9%)
scan               13,107  0.895   +0.002 / 0      +0.087
clock tree         16,798  0.904   +0.223 / 0      +0.052
global route                       -9.36                      66 (26.4%)
=================  ======  ======  ==============  =========  ==========

Utilization counts cells and partitions over the core. Setup is at the slow
corner with 5% OCV and 3% uncertainty, hold at the fast corner.

Scan gives three chains by domain, 2,471 flops on ``clk_eng``, 340 on
``clk_sym`` and 60 on ``clk_reg``. Each synchronizer's first stage is
stitched directly ahead of its own second stage, so no chain ends on one.

A single tree per clock could not balance, because nothing routes across
the partitions below TopMetal1 and the skew came out at 2.4 to 3.8 ns. The
``clk_eng`` and ``clk_sym`` trees were split into a north-strip and a
south-strip region, with buffers ahead of the earlier one so that the mean
arrivals match (``clk_eng`` 1.920 and 1.916 ns). Arrivals still spread from
0.90 to 2.80 ns. The partition views come from a database without a clock
tree, whose ``clk_eng`` pin shows 0.391 pF and up to 14.6 ns of latency, so
the tree was built without the views' latency.

Global routing overflowed by 66 in the pin fields below partitions a and b
and at the north centre. Its worst path is the ``err_delay[3]`` broadcast
from the register file in the west end to the east partitions, whose net
detours over 1.58 pF. The route stage stops before detailed routing on
overflow, so the top has no GDS yet. The next changes are to keep the
partition diodes out of the pin fields, pipeline the settings broadcast,
and rebuild the views and the tree from the routed partition.

Top to GDS
==========

The second round took the top to a detailed route. The register block is
fenced in the west end, the rows beside each partition's pins are kept free
at placement, the channels hold no rows, long nets are buffered below the
resizer's optimum length (1,400 um), and the engine reset and scan-enable
trees are built of ``sg13g2_buf_4``. The top is laid out against views that
the flow writes from the partition's global-routed database, each corner in
a session of its own, so that both levels route side by side. Those views
carry the partition's clock tree: ``rep_data[0]`` leaves 3.54 ns after
``clk_eng`` at the slow corner, against 0.93 ns in views without the tree.

=================  ======  ======  ================  ==================  ==========
Stage              Cells   Util.   WNS / TNS (ns)    Hold WNS/TNS (ns)   Overflow
=================  ======  ======  ================  ==================  ==========
placement          12,496  0.887   -0.041 / -0.282                       0
scan               13,208  0.895   -0.161 / -1.124   -0.254 / -284.8
clock tree         16,286  0.902   -1.103 / -2.627   +0.051 / 0
global route       16,379  0.902   -0.004 / -0.004   -0.174 / -0.818     0
final (flow)       16,483  0.902   +0.604 / 0        -0.681 / -29.810
sign-off           16,483          met               -0.129 (fast)
=================  ======  ======  ================  ==================  ==========

The first global route read -0.626 ns and the repair that followed took it
to -0.004 ns. Detailed routing converged to zero violations in 24 minutes
(5,373, 604 and 457 after the first iterations), and two antenna rounds
left 2 of 52 nets over the ratio.

In the final stage's figures the hold misses all end at a partition's input
pins or come from the ``scan_in`` ports. Sign-off, against the routed
partition's views, keeps 10 endpoints at the fast corner (-0.129 ns,
``g_bus[1].u_stage/q[13]`` to ``u_pair_b/blk_start``)::

    scan_in[8]                                          -0.681
    u_reset/u_eng_reset/delay_stage[19]  -> u_pair_a    -0.600
    g_bus[1].u_stage/q[1]                -> u_pair_b    -0.525

The partition's views ask for 0.65 ns of hold at ``blk_start`` (fast
corner), its own clock tree less its input path, while the top clocks the
partition's pin about 0.2 ns after its launching flops. The resizer's hold
repair at global route inserted 8 buffers for 61 endpoints and estimated
-0.174 ns. A scripted ECO on the routed database, with the extracted wires,
found 125 endpoints but inserted nothing, and the stage that would reroute
its buffers is not part of the flow. The misses stand open.

Global route with the fitted wire model
=======================================

With the wire model fitted to the sign-off extraction (wire_model.rst), the
top read -1.730 ns at placement and -4.092 ns at the first global route.
Four attempts followed, each read at the global route's estimate:

=======  ===========  ===========  ===========================================
Attempt  First (ns)   Repaired     Cause found, and the change that followed
=======  ===========  ===========  ===========================================
1        -4.092       -1.349       697 hold buffers from the tree's and this
                                   stage's repair, eight of them on the FIFO's
                                   write enable (setup -1.349 ns at
                                   ``u_fifo/storage[53]``); hold cells taken out
2        -4.092       crash        ``remove_buffers`` after global routing
                                   stopped in ``GlobalRouter::removeNet``;
                                   moved ahead of routing
3        -2.128       -1.356       the setup repair unbuffered a bus net
                                   (``u_bus_centre/q[5]``, 1.27 pF), and hold
                                   buffers returned to the FIFO's write enable,
                                   whose checks keep 0.27 ns without them;
                                   ``-skip_buffer_removal``, and hold repair
                                   kept 1 ns away from setup misses
4        -2.128       -0.736       passed at a limit of -0.8 ns
=======  ===========  ===========  ===========================================

The fourth global route has no overflow. Its worst setup endpoints are the
scan outputs, whose functional budget is a tenth of the period (-0.697 ns at
``scan_out[4]``), and one bus stage (-0.381 ns). Hold reads -1.104 ns at the
partitions' inputs, where the repair stopped short of paths near a setup
miss. Both are left to the ECO on the extracted wires. Detailed routing
then finished with no violation and 4 nets over the antenna ratio after two
rounds.

IR drop beside the partitions
=============================

The previous pass read 1.796% of VDD drop at the top against its 1.4%
share, with a flat 21.6 mV along the row at y = 1194.48 um from x = 3,250 to
4,850 um. That row is the first of the north strip above the partitions.
Its VDD rail had one via stack to TopMetal1, in the channel between
partitions c and d, because the TopMetal1 straps over the strips stop about
6.8 um from a partition's edge (VDD stubs from y = 1201.28 um). The south
strip's last row had the same gap. Extending the straps to the boundary did
not move them, so the row nearest each partition edge now takes no cells
(a hard placement blockage above and below each partition, 8 blockages).
Sign-off then read VDD 0.10% and VSS 0.12%.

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

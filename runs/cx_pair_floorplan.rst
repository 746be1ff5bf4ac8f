==============================
Partition floorplan at size
==============================

The first placement of ``cx_pair`` used the plan's outline of 1,060 x 960 um
with the four macros flush west and the two bands fenced by half array. It
stopped at global placement:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   115.433 %
   [ERROR GPL-0301] Utilization 115.433 % exceeds 100%.

The fenced bands had to hold the product selects and four-lane sums of the
real RTL, 19,200 cells, against the plan's 17,000 for the whole partition.
The partition was grown to 1,171.2 x 1,081.08 um, a whole number of sites
and rows, where cells and macros fill 57% of the core after the ABC buffers
are removed. The top keeps 4:1 with it (trial synthesis record).

Three attempts at the placement that followed were read at global route:

=============================================  ========  ===================================
Attempt                                        WNS (ns)  Overflow
=============================================  ========  ===================================
bands fenced, east column free                 +0.254    340 (Metal4, by macros 1 and 2)
whole east column fenced                                 GPL-0305, placement diverged
accumulators fenced in the lower east column   -5.1      not routed
pin strips along the macro edges fenced                  GPL-0305, placement diverged
=============================================  ========  ===================================

WNS is at the slow corner with ideal clocks, 5% OCV and 3% uncertainty. The
first configuration stands. The overflow comes from accumulator cells that
drift into the lower band's pin strip, so that the upper band's sums cross
the middle macros' edge. It is carried into the back end as open.

====
Runs
====

Each row is one run that decided something. WNS and TNS are setup at the
slow corner with 5% OCV and 3% uncertainty; hold is at the fast corner.
Records: trial synthesis (trial_synthesis.rst), partition floorplan
(cx_pair_floorplan.rst), partition to clock tree (cx_pair_backend.rst), top
level to clock tree and to GDS (ceroxylon_backend.rst), ECO on the routed
wires of both levels (eco.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 733,921 / 208,638
   * - plan outline
     - cx_pair
     - global placement, failed (GPL-0301)
     -
     -
     -
     -
     -
     - 505,956
   * - grown outline
     - cx_pair
     - global placement
     - +0.254
     - 0
     - -0.28 (before the tree)
     - 340
     -
     - 541,279
   * - scan
     - cx_pair
     - scan stitched
     - -1.372
     - -281
     - -0.236
     -
     -
     - 619,411
   * - clock tree
     - cx_pair
     - clock tree, repaired
     - -0.007
     - -0.007
     - +0.049
     -
     -
     - 650,862
   * - global route, first
     - cx_pair
     - global route, stopped on overflow
     - -1.19
     -
     -
     - 280
     -
     -
   * - global route, fourth
     - cx_pair
     - global route, stopped on overflow
     - -1.45
     -
     -
     - 26
     -
     -
   * - top placement
     - ceroxylon
     - global placement
     - +0.128
     - 0
     -
     - 0
     -
     - 222,063
   * - top scan
     - ceroxylon
     - scan stitched
     - +0.002
     - 0
     - +0.087
     -
     -
     - 269,008
   * - top clock tree
     - ceroxylon
     - clock tree, repaired
     - +0.223
     - 0
     - +0.052
     -
     -
     - 320,458
   * - top global route
     - ceroxylon
     - global route, stopped on overflow
     - -9.36
     -
     -
     - 66
     -
     -
   * - global route, sixth
     - cx_pair
     - global route, stopped on overflow
     - -1.638
     -
     -
     - 37
     -
     -
   * - global route, seventh
     - cx_pair
     - global route, repaired
     - -0.247
     - -0.700
     - +0.050
     - 0
     -
     -
   * - detailed route
     - cx_pair
     - routed, two antenna rounds, sign-off
     - -1.977
     -
     - met
     -
     - 0
     - 665,099
   * - top to global route
     - ceroxylon
     - global route, repaired
     - -0.004
     - -0.004
     - -0.174
     - 0
     -
     - 309,571
   * - top detailed route
     - ceroxylon
     - routed, sign-off
     - met
     -
     - -0.129
     -
     - 0
     - 310,137
   * - ECO on route.odb
     - cx_pair
     - ECO routed, one antenna round
     - -1.302
     - -6.297
     - +0.046
     -
     - 0
     - 666,019
   * - ECO on route.odb
     - ceroxylon
     - ECO routed, two antenna rounds
     - +0.300
     - 0
     - +0.050
     -
     - 0
     - 310,658
   * - global route, fitted wire model
     - cx_pair
     - global route, stopped on slack
     - -0.814
     - -10.549
     - +0.046
     - 0
     -
     - 666,304
   * - global route, setup margins
     - cx_pair
     - global route
     - +0.090
     - 0
     - +0.037
     - 0
     -
     -
   * - route, fitted wire model
     - cx_pair
     - detailed route, two antenna rounds
     - +0.105 (extracted)
     - 0
     - -0.001
     -
     - 0
     -
   * - ECO, fitted wire model
     - cx_pair
     - ECO routed, one antenna round
     - +0.105
     - 0
     - +0.024
     -
     - 0
     - 667,810
   * - global route, fitted, hold cells kept
     - ceroxylon
     - global route, stopped on slack
     - -1.349
     - -2.855
     - +0.053
     - 0
     -
     - 316,589
   * - global route, hold cells removed
     - ceroxylon
     - global route, stopped on slack
     - -1.356
     - -2.270
     - -0.848
     - 0
     -
     - 309,299
   * - global route, hold kept off setup paths
     - ceroxylon
     - global route
     - -0.736
     - -3.254
     - -1.104
     - 0
     -
     - 309,540
   * - route, fitted wire model
     - ceroxylon
     - detailed route, two antenna rounds
     -
     -
     -
     -
     - 0
     -
   * - ECO, design rules left alone
     - ceroxylon
     - ECO routed, two antenna rounds
     - -0.063
     - -0.063
     - -0.130
     -
     - 0
     - 311,315
   * - sign-off, whole, --record
     - cx_pair
     - SIGNOFF FAIL (one scan hold path)
     - +0.056
     - 0
     - -0.003
     -
     - 0
     - 667,810
   * - sign-off, whole, --record
     - ceroxylon
     - SIGNOFF OPEN
     - -0.063
     - -0.063
     - -0.020
     -
     - 0
     - 311,315

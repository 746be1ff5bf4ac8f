====
Runs
====

Each row is one run that decided something. WNS and TNS are setup at the
slow corner with 5% OCV and 3% uncertainty; hold is at the fast corner.
Records: trial synthesis (trial_synthesis.rst), partition floorplan
(cx_pair_floorplan.rst), partition to clock tree (cx_pair_backend.rst), top
level to clock tree and to GDS (ceroxylon_backend.rst), ECO on the routed
wires of both levels (eco.rst), the closure pass of both levels
(closure.rst), writeback counting (writeback.rst), the hand-off views
(handoff.rst), the surviving mutants (mutants.rst) and the release run
(release.rst). Rows of detailed routing give no slack, since that stage's
figures are read without extracted wires.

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
   * - closure: global route, first
     - cx_pair
     - global route, stopped (rebuffer chain)
     - -1.136
     - -3.794
     - +0.041
     - 0
     -
     - 667,525
   * - closure: global route, second
     - cx_pair
     - global route, stopped (stray register)
     - -0.721
     - -1.550
     - +0.039
     - 0
     -
     - 667,019
   * - closure: global route, third
     - cx_pair
     - global route
     - -0.215
     - -0.383
     - +0.049
     - 0
     -
     - 665,340
   * - closure: route
     - cx_pair
     - detailed route, two antenna rounds
     -
     -
     -
     -
     - 0
     - 665,477
   * - closure: ECO, third
     - cx_pair
     - ECO routed (scan_en gating checks only)
     - -0.239
     - -0.623
     - +0.034
     -
     - 0
     - 666,534
   * - closure: global route
     - ceroxylon
     - global route
     - +0.159
     - 0
     - -0.005
     - 0
     -
     - 307,445
   * - closure: route
     - ceroxylon
     - detailed route, two antenna rounds
     -
     -
     -
     -
     - 0
     - 307,847
   * - closure: ECO
     - ceroxylon
     - ECO routed, one antenna round
     - +0.082
     - 0
     - +0.045
     -
     - 0
     - 308,510
   * - second pass: ECO
     - cx_pair
     - ECO routed (scan_en gating checks only)
     - -0.239
     - -0.623
     - +0.034
     -
     - 0
     - 666,534
   * - second pass: sizing
     - cx_pair
     - sizing on extracted wires, 4 drivers upsized
     - -0.240
     -
     - +0.034
     -
     - 0
     - 666,552
   * - second pass: far sinks, first
     - ceroxylon
     - global route, stopped (581 repeaters, 3.2 ns skew)
     - -0.100
     - -0.186
     - -0.154
     - 0
     -
     - 327,073
   * - second pass: far sinks, second
     - ceroxylon
     - global route (buf_4 ahead of partition clock pins)
     - -0.316
     - -0.571
     - +0.012
     - 0
     -
     - 310,348
   * - second pass: far sinks, third
     - ceroxylon
     - global route
     - +0.077
     - 0
     - +0.030
     - 0
     -
     - 309,745
   * - second pass: route
     - ceroxylon
     - detailed route
     -
     -
     -
     -
     - 0
     - 310,126
   * - second pass: ECO
     - ceroxylon
     - ECO routed
     - +0.226
     - 0
     - +0.053
     -
     - 0
     - 310,769
   * - second pass: sizing
     - ceroxylon
     - sizing on extracted wires, 0 drivers upsized
     - +0.226
     - 0
     - +0.053
     -
     - 0
     - 310,769
   * - second pass: port hold
     - ceroxylon
     - scripted ECO, 21 hold buffers at the inputs
     - +0.226
     - 0
     - +0.053
     -
     - 0
     - 311,117
   * - final: sizing with setup margin
     - cx_pair
     - sizing, 4 drivers upsized, 1 setup and 4 hold repairs
     - +0.054
     - 0
     - +0.052
     -
     - 0
     - 666,621
   * - final: ECO
     - ceroxylon
     - ECO routed, on the new partition views
     - +0.226
     - 0
     - +0.053
     -
     - 0
     - 310,769
   * - final: port hold
     - ceroxylon
     - scripted ECO, 10 hold buffers (0.15 ns more at partition clock pins)
     - +0.226
     - 0
     - +0.029
     -
     - 0
     - 312,048
   * - release 1.0: make signoff, clean checkout of 7e9133a
     - both
     - GDS, both sign-offs and scripts, 153 min, exit 0
     - +0.054 / +0.226
     - 0
     - +0.021 / +0.059
     - 0
     - 0
     - 666,621 / 312,048
   * - run g: partition pin drivers
     - ceroxylon
     - port hold, no extra margin at the pins
     - +0.080
     - 0
     - +0.054
     - 0
     - 0
     -
   * - run h: derated views, pin nets kept
     - ceroxylon
     - sizing stopped (RSZ-0074) after ECO at -1.313
     - -1.313
     - -30.0
     - +0.054
     - 0
     - 0
     - 317,074
   * - run i: as h with isolation buffers
     - ceroxylon
     - sizing stopped (RSZ-0074) after ECO at -2.254
     - -2.254
     - -32.2
     - +0.014
     - 0
     - 0
     - 317,175
   * - run j: drivers, derated views
     - ceroxylon
     - final at 44a10ca, sign-off PASS
     - +0.061
     - 0
     - +0.052
     - 0
     - 0
     - 317,689
   * - run k: hold chains turned round
     - ceroxylon
     - final at 6c58940, 55 chains, sign-off PASS
     - +0.063
     - 0
     - +0.052
     - 0
     - 0
     - 317,700

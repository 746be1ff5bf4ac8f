==========================
Closure pass, both levels
==========================

Both levels were rebuilt from the floorplan with the changes below, each
aimed at a miss of the previous sign-off runs (layouts of 299d441, runs
recorded at aa83379). The runs named here are stages of
``make cx_pair_flow_views cx_pair_views`` and ``make ceroxylon_route`` and
the stages after them, with their logs under ``build/flow/*/logs``.

Flow timing against sign-off
============================

Three differences made the flow's figures kinder than sign-off's.

* The wire model was fitted to sign-off's slow extraction, which is 1.12
  times nominal, and the flow used it at the fast corner too, where
  sign-off reads 0.88 times nominal. ``flow/rc.tcl`` now scales the
  capacitance of every layer by 0.88/1.12 at the fast corner and 1/1.12 at
  the typical one.
* The tree builder names its buffers and nets after the clock net they
  serve, with the slash of a module's net escaped
  (``clkbuf_leaf_0_u_upper\/sum_clk``). The SPEF writer drops the escape,
  so every session that read the SPEF found neither the cells nor the nets
  (1,000 STA-1648 and STA-1650 lines in the last ECO) and timed the gated
  trees on pin loads. ``plain_names`` (``flow/common.tcl``) gives those
  2,044 cells and nets of the partition, and 618 of the top, an underscore
  for the slash right after the tree is built. The partition's ECO now
  reads its SPEF with no such line.
* The final stage's figures now hold setup and hold at both corners, so
  that they can be set beside sign-off's (table at the end).

Partition
=========

Global route took three runs.

=======  ===================  ==================  =========================================
Run      Clock tree WNS (ns)  Global route (ns)   Cause, and the change that followed
=======  ===================  ==================  =========================================
1        -1.122               -1.136, stopped     36 rebuffer cells in one row on an
                                                  accumulator input (4 ns), and half-sum
                                                  registers driving 207 fF to split buffers
                                                  added after the tree's repair; chains are
                                                  now removed and the crossing nets split
                                                  ahead of the repair
2        -0.392               -0.721, stopped     ``acc[234]`` set down 310 um from its
                                                  adder by the scan stage's stray-cell move,
                                                  which spread strays along the column
                                                  regardless of their nets; strays now go to
                                                  the centre of their column neighbours
3        +0.488               -0.215, passed      overflow 0, hold +0.049 ns
=======  ===================  ==================  =========================================

The tool's own lines for the first two::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    remove_buffer_chains: 36 buffers in chains of 3 or more
    Error: global_route.tcl, 94 global route: overflow 0, setup WNS -0.721 ns against -0.300, see grt.odb

Port skew
---------

Sign-off had read 0.695 ns of port skew at the slow corner, at the update
block's write-data registers. Their clock gate's own tree is nine levels
deep, and the tree builder balanced it against the rest before the split
buffers at the middle macros were added. After the splits, two steps now
run on placement's estimate (``flow/cx_pair/crossing.tcl``):

* ``balance_splits`` hangs a split buffer higher up its tree when its loads
  arrive later than their siblings (5 of 23 moved, by 0.20 to 0.38 ns);
* ``balance_gates`` hangs a clock gate higher up the ungated tree when the
  middle of its registers' spread lies more than 0.15 ns after the mean of
  every register (the write gate and four copy gates, 0.23 to 0.31 ns).

On the clock tree's database the write-data registers went from 2.889 to
3.466 ns to 2.684 to 3.261 ns, against a register mean of 2.86 ns.

Design rules
------------

The global route now repairs design rules every time, with margins of 15%
on slew and 20% on capacitance, and the ECO with 10% on both. The ECO still
left two half-sum registers at 310 fF and one SRAM data input at 0.60 ns,
on nets that are one long wire, so drivers left over a limit take the next
drive strength of their cell (``upsize_rule_violators``, 3 of 3 cleared in
a trial on that database).

Top
===

* The engine-up synchroniser of the symbol side, which drives the FIFO's
  write enable, is placed at the FIFO's centre (``placed_beside``), so the
  200 fF of wire from the reset block is gone.
* The symbol bus gets a repeater every 450 um on each side of every stage
  register, by script at the clock tree stage (10 repeaters in this run).
* Design rules are repaired at every global route with margins, and in the
  ECO, where the reset and scan-enable trees are strengthened after the
  repair, since it had split them behind ``sg13g2_buf_1``.
* Scan data ports are timed in shift only at sign-off. The flow drops only
  their setup checks, keeping hold for shift.

The top's global route read +0.159 ns of setup, -0.005 ns of hold and no
overflow, against -0.736 ns in the last pass, and detailed routing ended
with 0 violations and 0 antenna nets.

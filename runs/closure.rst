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

Partition sign-off, first pass
==============================

``signoff run signoff/cx_pair.toml --record`` on the layout of dfd5939 ended
SIGNOFF OPEN: 27 checks pass, and electrical is open on its pending row.

==========================  =====================  =====================
Figure                      Last pass (aa83379)    This pass
==========================  =====================  =====================
Setup, slow (ns)            +0.056                 +0.004
Hold, fast (ns)             -0.003                 +0.023
Port skew, slow (ns)        0.695                  0.458
Clock slew, typical (ps)    within 150             110.8
Outputs over 300 fF         4 (351.4 fF)           2 (313.6 fF)
SRAM input slew             0.611 ns of 0.595      0.594 ns of 0.595
IR drop VDD / VSS           0.524% / 0.122%        0.880% / 0.118%
Power, typical (mW)         95.4                   94.8
DRC, LVS, antenna           clean                  clean
==========================  =====================  =====================

The two capacitance misses are buffers that the ECO's design-rule repair
added on long nets (``wire9989`` and ``load_slew9988``). The repair sizes a
new buffer on estimated wires, and the upsizing step runs before the new
nets are routed and extracted, so neither saw the extracted load. The flow
read 0.31 and 0.30 pF after the ECO's extraction. The second pass below
sizes them on the ECO's own extracted wires. The VDD drop rose to 0.880% at a hold buffer beside macro 1, and
stays within the partition's 1.5%.

Second pass
===========

The machine was replaced before the first pass's top sign-off had ended, so
both levels were built again from an empty ``build/`` by
``make cx_pair_flow_views``, ``make cx_pair_gds cx_pair_views`` and
``make ceroxylon_gds`` with the three changes below. The partition's stages
up to its ECO gave the first pass's figures to the picosecond (global route
-0.215 ns, ECO -0.239 ns and +0.034 ns), since every run is pinned at eight
threads. The final layouts come from the flow at 659175a.

Sizing on extracted wires
-------------------------

A stage after the ECO (``flow/sizing.tcl``) reads the ECO's extracted wires
and gives every driver within 5% of a slew or capacitance limit the next
drive strength, then routes the nets of the resized cells again. In the
partition it upsized four drivers (``wire9993``, ``wire9989`` and
``load_slew9988`` to ``sg13g2_buf_2``, ``u_upper/half_sum[47]`` to
``sg13g2_sdfrbpq_2``) and rerouted 12 nets with 0 violations; the flow's
count of outputs over a limit went from 2 to 0 and setup and hold did not
move (-0.240 and +0.034 ns, the setup miss only on the flow's scan_en and
test_mode gating checks, which sign-off holds constant). At the top it
upsized none.

Far clock sinks at the top
--------------------------

Sign-off had read 344.8 ps of clock slew at 55 of 2,871 sink pins at the
typical corner, worst at ``u_sequencer/busy_done``. On the clock tree's
database of this pass, 99 leaf nets drove registers or clock gates more
than 150 um away, up to 1.47 mm (``clkbuf_5_7_0_clk_eng_north_regs``): in
the 41.6 um north strip the tree builder's leaves stand far from some of
their sinks, and ``-repair_clock_nets`` did not buffer those wires.

=======  ==========================================  ============  ========  ==============================
Trial    Change at the clock tree stage              Global route  Hold      Outcome
=======  ==========================================  ============  ========  ==============================
1        a repeater every 200 um on every clock      -0.100 ns     -0.154    stopped: 581 repeaters on 175
         wire longer than 200 um, trunks too                                 nets, clk_eng skew 3.2 ns,
                                                                             region means 4.3 and 4.5 ns
2        one ``sg13g2_buf_4`` at the centre of each  -0.316 ns     +0.012    two partition clock pins
         group of sinks over 150 um from their                               (0.12 pF each) behind a
         driver, partition clock pins included                               buf_4, 0.6 ns later
3        as 2, partition clock pins left on the      +0.077 ns     +0.030    kept: 129 buffers on 99 nets
         tree's wires
=======  ==========================================  ============  ========  ==============================

The tool's lines of the kept trial::

    far sinks: 99 nets, 129 buffers, farthest sink 1899.5 um from its driver
    region means after balance: clk_eng {north 2.579 south 2.718} clk_sym {south 2.132 north 1.975} clk_reg {north 0.799 south 0.670}

``signoff run signoff/ceroxylon.toml --only clocks,electrical,antenna`` on
the routed top then read 120.5 ps of clock slew against the 150 ps limit,
and the clocks check passed.

Reference registers of the ports
--------------------------------

The whole top sign-off of the sized layout failed on two hold paths at the
fast corner, where the flow's ECO had read +0.053 ns::

    fail hold/func/fast_1p32V_m40C: -0.002835 ns (at least 0), slc_err_a[7] to g_pair[0].u_error/hold_err[7]$_DFF_PN0_/D; 2 of 5828 endpoints miss, by 0.005174 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.014596 ns (at least 0), scan_in[1] to u_pair_a/scan_in[1]; 3 of 5843 endpoints miss, by 0.01977 ns in all

The SDC times each port against the register nearest its clock's mean
arrival (``at_mean_arrival``). The flow's sessions load the slow and the
fast corner together and get the register nearest the mean at both; sign-off
times the fast corner alone and gets the register nearest the fast mean.
The two picks differ:

=========  ===========================================  =========================================
Clock      Flow (both corners)                          Sign-off (fast corner)
=========  ===========================================  =========================================
clk_sym    ``g_pair[1].u_counter/position[0]``, 0.888   ``g_pair[2].u_replica/replica[4]``, 0.761
clk_eng    ``u_reg_file/late[0]``, 1.109                ``u_sequencer/start``, 1.008
clk_reg    ``u_reg_port/access_wdata[10]``              ``u_reset/u_reg_up/u_pin_sync/q``
=========  ===========================================  =========================================

Arrivals in ns at the fast corner. A scripted ECO stage on the sized top
(``flow/ceroxylon/port_hold.tcl``) now gives every data input a second
minimum delay of zero against sign-off's fast-corner register
(``flow/ceroxylon/references.tcl``), so that hold is checked against the
earlier of the two. With it the flow read -0.015 ns at ``scan_in[1]``, the
figure sign-off read, and its hold repair added 21 buffers at the inputs,
after which the worst input path read +0.053 ns. The stage's log says
``wires of 0 nets routed again``: the repair had left the nets that it
changed without wires, and the router routed them with 0 violations and one
antenna round. The partition's final stage ran again for the new source
switch in ``flow/finish.tcl`` and wrote the same database, DEF and
netlist, byte for byte.

Flat timing of the 659175a layouts
----------------------------------

Both levels passed ``signoff run`` on the layouts of 659175a except the
top's DRC, which was still running, and ``make flat-timing`` then failed at
both corners::

    FAIL setup slow: worst slack -0.0189 ns, TNS -0.0314 ns (report build/flat_timing/slow.rpt)
    FAIL hold fast: worst slack -0.0752 ns, TNS -0.3399 ns (report build/flat_timing/fast.rpt)

.. list-table::
   :header-rows: 1

   * - Path
     - Check, corner
     - Level's own run (ns)
     - Flat (ns)
   * - ``u_pair_b/u_update/coef_second[112]`` to ``u_pair_b/u_sequencer/block_saturated``
     - setup, slow
     - +0.004 (partition's worst path)
     - -0.019
   * - ``g_bus[1].u_stage/q[2]`` to ``u_pair_b/u_history/new_other[98]``
     - hold, fast
     - +0.054 (top against the views)
     - -0.075
   * - ``g_bus[3].u_stage/q[4]`` to ``u_pair_d/u_history/new_other[49]``
     - hold, fast
     - +0.083 (top against the views)
     - -0.043

The top's tree reaches each partition's clock pin through a long wire: in
the top's hold report ``clkbuf_1_1_3_clk_eng_north`` drives 788 fF and
``u_pair_b/clk_eng`` sees 0.454 ns of slew at the fast corner, where the
partition's views were written with a sharp clock edge. Inside the
partition that edge moves the registers behind the input pins about
0.13 ns later than the views say, and it moves the partition's own paths,
which had 4 ps of setup margin.

Two changes follow, and both levels were built again from the sizing
stage:

* the sizing stage repairs setup to a margin of 0.05 ns, with scan_en and
  test_mode held as sign-off holds them, and hold after it;
* the top's port-hold stage repairs hold at the partitions' input pins with
  0.15 ns more clock uncertainty at their clock pins.

A driver beside each partition's clock pin, which would remove the cause,
changes the top's tree and was left for the next pass.

Sign-off of the b99074c layouts
-------------------------------

``make cx_pair_gds cx_pair_views`` ran the partition from its sizing stage
and ``make ceroxylon_gds`` the top from its ECO, since the partition's views
had changed. In the partition the sizing stage found one endpoint within
the margin and four hold endpoints, and left the flow at +0.054 ns of setup
and +0.052 ns of hold. At the top the port-hold stage found 77 endpoints
under the wider margin and added 10 hold buffers. Both levels then ran
``signoff run --record`` whole, the partition first.

==========================  ===================  ===================
Figure                      ``cx_pair``          ``ceroxylon``
==========================  ===================  ===================
Verdict                     SIGNOFF PASS, 28     SIGNOFF PASS, 30
                            checks               checks
Setup, slow (ns)            +0.054               +0.226
Hold, fast (ns)             +0.021               +0.059
Port skew, slow (ns)        0.461                0.497
Clock slew, typical (ps)    110.8                120.5
Worst capacitance (fF)      277.5                284.5
IR drop VDD / VSS           0.880% / 0.118%      0.133% / 0.126%
Power, typical (mW)         94.8                 398.8
DRC, LVS, antenna           clean                clean
Mutants, all / control      26 of 30 / 19 of 20  28 of 30 / 19 of 20
==========================  ===================  ===================

Flat timing and the IR sum on these runs::

    PASS setup slow: worst slack 0.0522 ns, TNS 0.0000 ns (report build/flat_timing/slow.rpt)
    PASS hold fast: worst slack 0.0409 ns, TNS 0.0000 ns (report build/flat_timing/fast.rpt)
    PASS VDD: 0.880% partition + 0.133% top = 1.013% (12.2 mV), limit under 3.0%
    PASS VSS: 0.118% partition + 0.126% top = 0.244% (2.9 mV), limit under 3.0%

The top's view-based hold at ``u_pair_b/sym_word[11]`` and flat timing at
the register behind it no longer disagree in sign. Their gap is still the
clock edge at the partitions' pins, now covered by margin rather than
removed.

Every stage of these layouts was run by make from committed files, none
restamped. At 7f685fa, ``make cx_pair_gds cx_pair_views ceroxylon_gds``
finds all 36 stages of both levels up to date by their content hashes.

Worst paths
-----------

================  ============  ==========================================================  =========
Level             Check         Path                                                        Slack
================  ============  ==========================================================  =========
``cx_pair``       setup, slow   ``u_upper/half_sum[42]`` to ``u_accumulate/acc_carry[2]``   +0.054
``cx_pair``       hold, fast    ``scan_in[1]`` to ``u_upper/half_sum[210]`` (SCD)           +0.021
``ceroxylon``     setup, slow   ``u_reg_port/access_addr[0]`` to ``u_reg_file/mu_next[0]``  +0.226
``ceroxylon``     hold, fast    ``u_reg_file/busy[1]`` to ``u_sequencer_west/q[3]`` (SCD)   +0.059
flat              setup, slow   ``u_pair_b/u_upper/half_sum[42]`` to                        +0.052
                                ``u_pair_b/u_accumulate/acc_carry[2]``
flat              hold, fast    ``u_pair_b/u_sequencer/block_sign[0]`` to                   +0.041
                                ``u_pair_b/u_select/s1_update[14]``
================  ============  ==========================================================  =========

Flow against sign-off
---------------------

``make timing-agreement`` reads each level's final database with its
extracted wires, with scan_en and test_mode held, and at the top with
sign-off's fast-corner reference registers, and sets the figures beside
the whole sign-off runs above:

============ ============ ============ ============ ============ ============
Level        Corner       Check        Flow (ns)    Sign-off     Gap (ps)    
============ ============ ============ ============ ============ ============
cx_pair      slow         setup        +0.054       +0.054       +0          
cx_pair      slow         hold         +0.175       +0.175       +0          
cx_pair      fast         setup        +2.837       +2.876       -39         
cx_pair      fast         hold         +0.052       +0.021       +31         
ceroxylon    slow         setup        +0.226       +0.226       +0          
ceroxylon    slow         hold         +0.114       +0.114       +0          
ceroxylon    fast         setup        +3.387       +3.246       +141        
ceroxylon    fast         hold         +0.053       +0.059       -6          
============ ============ ============ ============ ============ ============

Setup and hold at the slow corner agree to the picosecond at both levels,
and the top's hold at the fast corner within 6 ps. The partition's hold at
the fast corner differs by 31 ps at one input port (``scan_in[1]`` into
``u_upper/half_sum[210]``). The partition's flow still takes the reference
register that suits both corners, as the top's did before its port-hold
stage, while sign-off takes the one nearest the fast mean. Setup at the
fast corner has about 3 ns of slack at both levels. Its worst paths are
reset recovery and input ports, which move with the same choice of
reference register, and the gaps there (-39 and +141 ps) were not
examined further.

Partition pins against their views (after release 1.0)
------------------------------------------------------

``make boundary-agreement`` (``scripts/flat_timing/boundary.sh``) times
the worst path through every pin of the four partitions twice, once with
the partitions' netlists and SPEF (flat) and once with their timing views,
as the top's sign-off times them, in sessions that read the same
netlist, parasitics and constraints (``scripts/flat_timing/design.tcl``,
which flat timing now shares). It fails when any of the 1,020 pins
differs by more than 20 ps, setup at the slow corner and hold at the fast
one. On the sign-off outputs of the b99074c layouts, those of release
1.0, it failed at 1,006 pins for setup and 1,019 for hold::

    setup slow inputs: 112 pins, flat less views from -0.335 to +0.063 ns
    setup slow outputs: 908 pins, flat less views from -0.279 to -0.032 ns
    hold fast inputs: 112 pins, flat less views from -0.139 to -0.026 ns
    hold fast outputs: 908 pins, flat less views from +0.017 to +0.089 ns

Two causes were found in the paths:

* Slew at the pins. The views are written without input drivers, so their
  setup, hold and clock latency are single values for a sharp edge. The
  top's tree reached ``u_pair_b/clk_eng`` with 0.94 ns of slew at the slow
  corner (``clkbuf_1_1_3_clk_eng_north`` driving 1.0 pF), and the
  partition's first clock buffer then took 0.65 ns where it takes 0.11.
  Data pins came with up to 1.34 ns (``u_pair_a/err_sign[0]`` behind a
  buf_1 with 0.21 pF).
* Derates. ``write_timing_model`` leaves the timing derates out: a view
  written with the constraints' 0.95 and 1.05 and one written with none
  are the same file. The top derates a view's clock-to-output arcs as flat
  timing derates the cells behind them, but not its setup and hold values,
  so the partition's clock latency and input paths count underated. At
  ``u_pair_b/sym_word[3]`` (fast corner) the 1.136 ns of late-derated
  latency behind the clock pin and the early-derated input path account
  for the 65 ps between the two.

The changes, each tried by ``make cx_pair_views ceroxylon_gds`` from the
top's clock-tree stage on the partition of release 1.0:

===  ====================================================  ===========================================
Run  Change                                                Outcome
===  ====================================================  ===========================================
g    a driver beside every partition input pin             flow closed (setup +0.080, hold +0.054 ns);
     (``sg13g2_buf_16`` at the clock pins, ``buf_4`` at    boundary at outputs within -0.048 to +0.079
     136 data pins), no hold margin at the pins in the     (setup) and -0.019 to +0.012 ns (hold);
     port-hold stage                                       inputs -0.269 and -0.066 ns; flat hold
                                                           +0.005 ns
h    views with the derates added to their input values    ECO 1.31 ns short of setup, sizing stopped
     (``flow/view_derates.tcl``); driver-to-pin nets kept  (RSZ-0074): hold repair, barred from the
     from repair                                           pin nets, put 0.82 ns of delay cells at the
                                                           root of the engine reset and 2.8 ns in the
                                                           FIFO's write enable
i    as h, with an isolation buffer ahead of each data     hold cells now on the private nets, but the
     driver                                                ECO ended 2.25 ns short behind long-wire
                                                           buffers on the FIFO's read pointer; sizing
                                                           stopped (RSZ-0074)
j    drivers as in g, derated views as in h, pin nets      flow closed: ECO -2.531 ns (same long-wire
     free                                                  buffers), the sizing stage +0.061 ns after
                                                           upsizing five of them; hold +0.052 ns
===  ====================================================  ===========================================

The view derates are written by ``write_derated_model``: after
``write_timing_model`` it times each input from the clock's edge at the
port with and without the derates, and adds the difference of the worst
slacks to that input's setup and hold values (recovery and removal for
the reset). For the routed partition the shifts reach 0.223 ns (setup)
and 0.200 ns (hold) at the slow corner and 0.093 and 0.084 ns at the fast
one; each view's shifts are listed beside it
(``build/flow/cx_pair/views/cx_pair_CORNER_derates.txt``).

On run j's flow outputs the comparison reads::

    setup slow inputs: 112 pins, flat less views from -0.128 to -0.002 ns
    setup slow outputs: 908 pins, flat less views from -0.046 to +0.083 ns
    FAIL setup slow: 275 of 1020 pins differ by more than 0.020 ns, most -0.128 ns at u_pair_d/mu_next[2]
    hold fast inputs: 112 pins, flat less views from -0.000 to +0.033 ns
    hold fast outputs: 908 pins, flat less views from -0.020 to +0.012 ns
    FAIL hold fast: 22 of 1020 pins differ by more than 0.020 ns, most +0.033 ns at u_pair_d/mu_next[2]

Hold now agrees within 33 ps at every pin, and where it differs by more
than 20 ps the views are the stricter. Setup still differs by up to
0.128 ns at inputs where hold repair put a delay cell between the pin's
driver and the pin, whose slow edge the views do not see: in run j's
final database 55 of the 140 driven partition inputs hang on a
``sg13g2_dlygate4sd3_1`` (``u_pair_d/mu_next[2]``, 4.9 ns of slack), and
by up to 0.083 ns at outputs that drive long top wires from the
partition's ``buf_1`` output buffers. The target of 20 ps is not met.

The ECO stage's design-rule repair sizes its long-wire buffers on
estimated wires (the ECO's own comment names that risk), and in runs i and
j it left the FIFO's read-pointer paths 2.25 and 2.53 ns short until the
sizing stage upsized those buffers. Run g, with the same ECO, ended
+0.080 ns. That stage was not changed here.

Sign-off of run j (44a10ca)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's layout is that of b99074c; its views were written again
with the derates. ``signoff run --record`` of the top on run j's layout
(the flow at 44a10ca) and the scripts that follow it:

==========================  ===================  ===================
Figure                      ``ceroxylon``        Release 1.0
==========================  ===================  ===================
Verdict                     SIGNOFF PASS, 30     SIGNOFF PASS, 30
                            checks               checks
Setup, slow (ns)            +0.061               +0.226
Hold, fast (ns)             +0.052               +0.059
Port skew, function (ns)    0.296 (``clk_sym``)  0.306
Port skew, shift (ns)       0.569 (``clk_eng``,  0.497
                            limit 1.2)
Clock slew, typical (ps)    122.0                120.5
Worst capacitance (fF)      288.6                284.5
IR drop VDD / VSS           0.106% / 0.098%      0.133% / 0.126%
Power, typical (mW)         399.7                398.8
Cells placed                16,927               16,553
==========================  ===================  ===================

::

    PASS setup slow: worst slack 0.0306 ns, TNS 0.0000 ns (report build/flat_timing/slow.rpt)
    PASS hold fast: worst slack 0.0516 ns, TNS 0.0000 ns (report build/flat_timing/fast.rpt)
    PASS VDD: 0.880% partition + 0.106% top = 0.986% (11.9 mV), limit under 3.0%
    PASS VSS: 0.118% partition + 0.098% top = 0.216% (2.6 mV), limit under 3.0%
    FAIL setup slow: 275 of 1020 pins differ by more than 0.020 ns, most -0.128 ns at u_pair_d/mu_next[2]
    FAIL hold fast: 22 of 1020 pins differ by more than 0.020 ns, most +0.033 ns at u_pair_d/mu_next[2]

Flat timing's worst setup path is now ``u_pair_b/u_sequencer/rep_valid``
to ``g_pair[1].u_replica/written[1]`` (+0.031 ns), through the partition's
output buffer ``output8334`` (``sg13g2_buf_1``) with 0.216 pF of top wire
and 1.37 ns of slew; against the views the same pin reads +0.076 ns. Its
hold worst is inside the top (``u_reset/u_reg_reset/delay_stage`` to
``u_reset/u_reg_up/guard[2]``, +0.052 ns). The flow against sign-off
(``make timing-agreement``) is equal at the top at both corners except
fast setup (+111 ps on 3.3 ns of slack); the partition's rows are as
above. The top's scan flush passes and fails on its cut link, and
``make handoff`` wrote the views again from these layouts (hand-off
record).

The shift-mode port skew of ``clk_eng`` (0.569 ns) is the distance of
the port register ``g_pair[0].u_status/q[1]`` (2.126 ns) from the clock's
mean arrival (2.695 ns), against the 1.2 ns that shift allows; two port
registers count in that mode. The README had quoted the 1.0 figure of that
row (0.497 ns) against the functional 0.5 ns; it now gives both modes.

Pin chains turned round (run k, 6c58940)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 55 delay cells that hold repair had put between a pin's driver and its
pin are moved ahead of the driver in the port-hold stage: each chain's
cells take the driver's input net and the driver drives the pin again,
with every cell left in place and the changed nets routed again. A second
hold repair after the turn found nothing to add. ``make ceroxylon_gds``
from the port-hold stage (6 min) gave setup +0.063 ns and hold +0.052 ns
in the flow, and on its outputs::

    setup slow inputs: 112 pins, flat less views from -0.055 to -0.000 ns
    setup slow outputs: 908 pins, flat less views from -0.046 to +0.083 ns
    FAIL setup slow: 228 of 1020 pins differ by more than 0.020 ns, most +0.083 ns at u_pair_d/rep_data[96]
    hold fast inputs: 112 pins, flat less views from +0.000 to +0.018 ns
    hold fast outputs: 908 pins, flat less views from -0.020 to +0.012 ns
    FAIL hold fast: 1 of 1020 pins differ by more than 0.020 ns, most -0.020 ns at u_pair_d/rep_data[96]

Hold at the partitions' inputs, which the views must give within 20 ps
of flat timing, now agrees within 18 ps at every one of the 112 inputs,
with the views the stricter. The
check still fails: at one output by 0.4 ps at hold, and at setup on 228
pins. Of those, 44 are inputs (within 55 ps), 175 replica data outputs
with about 4 ns of slack (flat less views from -0.031 to +0.083 ns), and
nine are ``rep_valid``, ``coef_sat`` and ``ready``, where the views read
21 to 46 ps better than flat: ``u_pair_b/rep_valid`` drives 0.22 pF of top
wire from the partition's ``buf_1`` output buffer, which the partition's
constraints size for a 20 fF load. These setup differences were not
examined further.

The top's ``signoff run --record`` on run k's layout ended SIGNOFF PASS
(30 checks): setup +0.063 ns, hold +0.052 ns, port skew 0.296 ns in
function and 0.568 ns in shift, clock slew 122.0 ps, worst capacitance
288.6 fF, IR drop 0.106% on VDD and 0.098% on VSS, 399.7 mW, 16,929 cells.
The scripts after it::

    PASS setup slow: worst slack 0.0301 ns, TNS 0.0000 ns (report build/flat_timing/slow.rpt)
    PASS hold fast: worst slack 0.0516 ns, TNS 0.0000 ns (report build/flat_timing/fast.rpt)
    PASS VDD: 0.880% partition + 0.106% top = 0.986% (11.9 mV), limit under 3.0%
    PASS VSS: 0.118% partition + 0.098% top = 0.216% (2.6 mV), limit under 3.0%

``make boundary-agreement`` on the sign-off outputs read as on the flow's
outputs above. The flow against sign-off is equal at the top at both
corners but fast setup (+111 ps on 3.3 ns), the top's scan flush passes
and fails on its cut link, and ``make handoff`` wrote the views again
from this layout. These are the layouts that the README gives.

Release 1.1 layouts
-------------------

Both levels were laid out again for release 1.1 from the committed flow:
spare cells at both levels, the pins of both levels placed from release
1.0's (``flow/frozen_pins.tcl``), a ``sg13g2_buf_4`` receiver beside every
partition output at the top (924), partition views that take at each input
the slew of the top's driver beside the pin (``flow/view_slews.tcl``), the
stricter antenna deck's repair and a clock buffer for far spare flops in
the partition, sign-off's fast-corner reference register in the
partition's sizing and final stages, and the ECO's design-rule repair
without the wire-length limit. The partition's constraints keep their
load of 20 fF on every output and the ``sg13g2_buf_4`` driver on every
input, which sign-off's locked limits also name for the clock pin.

Partition pins against their views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make boundary-agreement`` on the sign-off outputs of the first 1.1 pass
(the partition before its clock-reach and antenna stages, the top from
its first pass) read::

    setup slow inputs: 112 pins, flat less views from -0.053 to -0.009 ns
    setup slow outputs: 908 pins, flat less views from +0.001 to +0.105 ns
    FAIL setup slow: 301 of 1020 pins differ by more than 0.020 ns, most +0.105 ns at u_pair_d/rep_data[69]
    hold fast inputs: 112 pins, flat less views from -0.000 to +0.017 ns
    hold fast outputs: 908 pins, flat less views from -0.026 to +0.003 ns
    FAIL hold fast: 4 of 1020 pins differ by more than 0.020 ns, most -0.026 ns at u_pair_d/rep_data[69]

On the final 1.1 layouts (the sign-off runs at the end of this record) it read the same,
302 pins at setup and 4 at hold, most +0.105 ns and -0.026 ns at
``u_pair_d/rep_data[69]``. The loads and slews that the top gives the
partition's pins (``build/boundary/pin_loads.rpt``, slow corner): outputs
0.053 to 0.060 pF at ``rep_valid``, ``coef_sat`` and ``ready``, 0.008 to
0.124 pF at ``rep_data`` (the view's own pin capacitance included), and
0.007 to 0.014 pF at ``scan_out``; input slews 0.068 to 0.085 ns at
``clk_eng``, 0.129 to 0.136 ns at ``rst_eng_n`` and 0.035 to 0.133 ns
at the data inputs. The constraints' 20 fF covers what the receivers
themselves add, but not the view's output pin capacitance, which is the
partition's own wire.

We read the worst paths through ``u_pair_d/rep_data[69]`` and
``u_pair_d/mu_next[2]`` at the slow corner in both sessions. Three causes
account for the differences:

* Clock pin load. The view gives ``clk_eng`` a lumped capacitance of
  0.199 pF, which is the partition's clock wire from the pin to its root
  buffer. Against the view the top's ``sg13g2_buf_16`` beside the pin
  takes 0.256 ns and leaves 0.105 ns of slew. In flat timing the same
  capacitance sits behind the wire's resistance, and the driver takes
  0.218 ns with 0.070 ns of slew. The partition's clock therefore arrives
  38 ps later against the views, which reads every output that much
  pessimistic and every input that much optimistic. This is the whole
  input class (flat less views down to -0.053 ns at ``mu_next[2]``,
  where the driver takes 0.232 ns against the view and 0.197 ns flat at
  the capture edge).
* Output load. Each output pin of the view carries a capacitance (0.0158
  pF at ``rep_data[69]``, up to 0.034 pF elsewhere), which the top adds to
  its receiver and wire. The view's table then reads the partition's
  ``sg13g2_buf_1`` output buffer at 0.025 pF where flat timing finds
  0.013 pF on it, so the view's output slew is 0.161 ns against 0.099 ns
  flat and the receiver takes 33 ps more. With the clock pin this gives
  +0.105 ns at ``rep_data[69]``, and these outputs' hold misses by up to
  26 ps.
* Input slews. Before 1.1 the views saw a sharp edge at every input. The
  driver slews now in the views (72 ps at ``clk_eng`` at the slow corner)
  moved the clock-to-output arcs by up to 42 ps, which is what flat timing
  finds. Before, that error ran against the clock pin's, and the two
  partly cancelled, so the count of pins over 20 ps rose from 228 to 301.

The receivers took the top's long wires off the partition's outputs (at
``u_pair_b/rep_valid`` the partition's ``buf_1`` had driven 0.22 pF), so
the remaining error lies in how the views model the partition's own
pins. The next change, not made in this release for lack of time, is a
buffer at the partition's clock pin and output buffers placed at their
pins, so that each pin of the view carries one cell's pin and no wire;
both need the partition to be placed again.

Top ports against the top's Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's hand-off Liberty is now written for each sign-off mode and
corner (``flow/handoff/model.tcl``). ``make port-agreement`` times every
port of the top flat and through that Liberty, on the final 1.1 layouts::

    PASS setup func slow: 152 checks within 0.020 ns, most +0.014 ns at reg_rdata[10] (output, clk_reg to clk_reg)
    PASS hold func fast: 145 checks within 0.020 ns, most +0.010 ns at reg_addr[2] (input, clk_reg to clk_reg)
    FAIL setup shift slow: 15 of 190 checks differ by more than 0.020 ns, most -0.915 ns at rst_eng_n (input, clk_eng to clk_eng)
    FAIL hold shift fast: 1 of 183 checks differ by more than 0.020 ns, most -0.020 ns at scan_in[14] (input, clk_eng to clk_eng)

The functional mode agrees within 14 ps. In shift, ``rst_eng_n`` and the
scan inputs run into the partitions, whose own views carry the errors
above, and at ``rst_eng_n`` the views leave the partition's clock latency
out of the recovery value (-0.915 ns). The failing comparison on release
1.0's views (every mode, with 19 setup checks missing at the scan inputs)
was run in the previous session on its flow outputs and was not repeated
here.

Spare flops and the clock slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's first 1.1 sign-off run failed ``clocks``: 159 to 169 ps of
slew at the typical corner (limit 150 ps) at five spare flops of the west
band, which the tree builder had hung on a leaf of the register tree
725 um away in the east column. The ``clock_reach`` stage now gives each
spare flop farther than 150 um from its leaf buffer a buffer of its own
on the routed database (28 buffers on 20 nets, 0 router violations,
7.1 min), and the next run passed ``clocks``.

Sign-off of the 1.1 layouts (b021083)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ===================  ===================
Figure                      ``cx_pair``          ``ceroxylon``
==========================  ===================  ===================
Verdict                     SIGNOFF PASS, 29     SIGNOFF PASS, 32
                            checks (--record)    checks
Setup, slow (ns)            +0.064               +0.133
Hold, fast (ns)             +0.017               +0.045
Power, typical (mW)         96.7                 408.4
Cell area (um2)             677,900              338,856
Stricter antenna deck       none from 200 up     4 shapes, at most
                                                 202.5
==========================  ===================  ===================

The top's ``--record`` run before it failed only ``levels``, because it
read the verdict of a partition run that had failed ``record`` (wire
length 2.6% over release 1.0's); the partition's ``--record`` run then
passed, and the top's next run with it. ``make flat-timing`` on these
outputs::

    PASS setup slow: worst slack 0.0648 ns, TNS 0.0000 ns (report build/flat_timing/slow.rpt)
    PASS hold fast: worst slack 0.0406 ns, TNS 0.0000 ns (report build/flat_timing/fast.rpt)

Not run on these layouts: ``make timing-agreement``, the scan flush, the
IR sum and ``signoff run --release``.

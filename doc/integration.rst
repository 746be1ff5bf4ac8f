=================
Integration notes
=================

Ceroxylon-EC sits in a strip four times as long as it is wide, between the
transmit PCS to the north and the receive equalizer to the south, with its
register port on the west end. It runs on three asynchronous clocks and has
one reset pin for each. Its ports, registers and reset behaviour are given
in the interface specification (Ceroxylon-EC interface specification), and
its function, pipeline and floorplan in the specification (Ceroxylon-EC
specification and plan).

Figures below come from the sign-off runs of both levels on main's
layouts, both SIGNOFF PASS: the partition as the flow built it at commit
b99074c and the top as the flow rebuilt it at 6c58940
(``runs/signoff.csv``, with the record in ``runs/closure.rst``). Release
1.0 (the code of 7e9133a) has the same partition and the earlier top; its
figures are in the release run record and in these notes at commit
e134e6f.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Period
     - Setup uncertainty
     - Shift
   * - ``clk_eng``
     - engine, both levels
     - 7.272 ns (137.5 MHz)
     - 0.218 ns
     - 40 ns
   * - ``clk_sym``
     - symbols, errors, replicas
     - 8.0 ns (125 MHz)
     - 0.24 ns
     - 40 ns
   * - ``clk_reg``
     - register port
     - 40 ns (25 MHz)
     - 1.2 ns
     - 40 ns

The hold uncertainty is 50 ps on every clock. The three clocks are
asynchronous to each other in both modes, and every crossing ends in a
two-stage synchronizer or is held by a handshake. No phase relation is
needed between them. ``clk_eng`` runs from the ``clk_sym`` frequency to
137.5 MHz, and ``clk_reg`` from 21 to 25 MHz. Sign-off times ``clk_eng`` at
137.5 MHz and ``clk_reg`` at 25 MHz.

* The lower bound of ``clk_eng`` holds because a block of 16 symbols needs
  16 engine cycles (interface specification, section Block timing).
* The lower bound of ``clk_reg`` holds the reset margin. When ``rst_eng_n``
  falls, the register side blocks within three ``clk_reg`` periods, and it
  must do so before the engine enters reset 22 engine cycles after the pin:
  143 ns at 21 MHz against 160 ns at 137.5 MHz.

``clk_reg`` is the host's own clock at the port, or its phase. The port
samples ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` directly in
``cx_reg_port`` without synchronizers, so a clock derived separately from
the host's is not allowed.

Resets
======

The three reset pins are active low and asynchronous at the pins, but every
domain enters and leaves reset on its own clock edges, a fixed number of
edges after the pin changes. The clocks must therefore run while a reset pin
is low, or the domain never enters reset. Each pin must be held low for the
minimum width of the interface specification, section Resets. That width is
counted in periods of the domain's clock and of the clocks that receive from
it, so it grows if the chip runs any clock slower than nominal.

At power-on the recommended order is:

1. Start all three clocks with the three reset pins low and ``test_mode``
   and ``scan_en`` low.
2. Release ``rst_eng_n`` and ``rst_reg_n``. The engine is up 40 engine
   cycles later (about 291 ns), after its reset delay and the store clear
   (specification, section Resets).
3. Write ERR_DELAY and the four CTRL registers. An access made before the
   engine is up is held and acknowledged once it is.
4. Release ``rst_sym_n``. The replicas are zero until symbol 52.

Releasing ``rst_sym_n`` last keeps DROPPED and LATE_COUNT at zero after
bring-up (interface specification, section Resets). After any later engine
reset the host must write ERR_DELAY and CTRL again, because every register
returns to its reset value.

In ``test_mode`` each pin drives its domain's reset directly, bypassing the
synchronizer. The pins must then be held high during shift and capture,
except where a pattern resets on purpose.

Register port
=============

The handshake, the register map and the outcome wherever the host and the
engine meet on one register are in the interface specification, sections
Register port, Register map and Where requests meet. The port is a
four-phase request and acknowledge on ``clk_reg`` with a 10-bit address and
16-bit data. The host holds address, direction and data with ``reg_req``
until ``reg_ack`` is high, and takes ``reg_rdata`` while ``reg_ack`` is
high. The acknowledge normally rises on the 3rd ``clk_reg`` edge after the
access starts (interface specification, section Register port), and the host
must allow for one much later while the engine is in reset or clearing its
store.
``reg_ack`` and ``reg_rdata`` come straight from flops in ``cx_reg_port``.

Equalizer
=========

The replica cancels echo and NEXT only if the equalizer follows the rules of
the specification, section LMS update, and of the interface specification,
sections Symbols and errors and Replicas:

* The equalizer subtracts ``replica_x`` from its own signal of pair x.
* The replica of symbol n leaves the block on the ``clk_sym`` edge that
  samples symbol n+52, and the equalizer's receive delay line is sized to
  these 52 periods.
* The slicer error is the slicer input minus the slicer's decision, taken
  after the replica has been subtracted. The opposite sign drives the
  coefficients into saturation (design review, section Second review,
  case S1).
* ERR_DELAY must hold L - 53, where L is the number of symbol periods from
  a symbol's entry to the sampling of its own slicer error. L must lie in
  53 to 68. The reset value gives L = 60, which matches the chip only by
  chance.

Only the error sampled with the last symbol of each block of 16 is used.

Port budgets
============

The top-level budgets of the interface specification (section Ports) leave
the block the rest of each period. All are counted from the clock arrival
at a register of the block that sees the mean arrival of that clock, not
from the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbor
     - Outside
     - Inside the block
   * - ``tx_sym_a`` .. ``tx_sym_d``
     - transmit PCS, north
     - 3.2 ns
     - 4.56 ns
   * - ``slc_err_a`` .. ``slc_err_d``
     - equalizer, south
     - 3.6 ns
     - 4.16 ns
   * - ``replica_a`` .. ``replica_d``
     - equalizer, south
     - 4.0 ns
     - 3.76 ns
   * - ``reg_*`` in and out
     - host, west
     - 18 ns
     - 20.8 ns
   * - ``scan_in``, ``scan_out`` in shift
     - tester, west
     - 16 ns (40%)
     - 22.8 ns
   * - ``scan_in``, ``scan_out`` in function
     - none
     - not timed (see below)
     -
   * - ``scan_en``, ``test_mode``
     - tester, west
     - not timed, changed only with all clocks stopped (see Scan)
     -

The inside figure is the period less the outside budget and the setup
uncertainty. In functional mode ``scan_en`` holds every scan input
deselected and nothing outside samples ``scan_out``, so sign-off times the
scan data ports in shift only. The SDC keeps a tenth of the period on them
in functional mode, which sign-off requires of every port, and removes
their paths with a false path whose reason it gives. The testbench drives
``scan_in`` with noise in every functional run while it checks the
replicas bit for bit. The chip must not use ``scan_out`` in function.

Every port also has a minimum delay of zero, so the neighbor's
data must not change before the clock edge as the block's registers see it.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF in both levels'
constraints.

The chip's clock tree must therefore deliver each neighbor's clock with the
same insertion delay as the block's own registers, or the budgets move by
the difference. The top's sign-off run measured these mean arrivals (figures
``clock_arrival_*`` in ``build/signoff/ceroxylon/report.json``):

=============  ==========  =============  ==========
Clock          Slow (ns)   Typical (ns)   Fast (ns)
=============  ==========  =============  ==========
``clk_eng``    2.695       1.678          1.115
``clk_sym``    2.013       1.256          0.842
``clk_reg``    0.572       0.353          0.229
=============  ==========  =============  ==========

Partition budget
----------------

Every data port of ``cx_pair`` meets a top-level flop placed at the
partition's edge. The symbol bus stages, the error copy and the settings
pipeline drive its inputs, and the replica buffer and status pipeline take
its outputs. Each such path is therefore flop to flop across the edge, and
the engine period is split into 40% for the top's side (2.909 ns), 40% for
the partition's side and 20% (1.454 ns) for the channel wire and the skew
between the two clock trees. ``constraints/cx_pair.sdc`` sets the top's 40%
as the input and output delay of every partition port, and sign-off holds
the partition to the same shares.

The partition's own run checks only the outside share, so its side is timed
against 4.145 ns (60% of the period less the setup uncertainty). The 20% is
kept only by the top's run against the partition's timing views, and by the
flat timing across both levels. Three port groups do not meet a flop at the
edge: ``ready`` (combined over the four partitions into the engine's up
flag), ``rst_eng_n`` (from the engine's reset synchronizer) and the scan
ports. They take the same budget.

Scan
====

Every flop of both levels is on one of 19 chains, each within one clock
domain. None ends on a synchronizer's first stage. The partitions' chains
run straight from the top's scan ports, so the chains at the ports are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
   * - 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk_eng``, ``u_pair_a``
     - 1,133, 1,133, 1,133, 1,134
   * - 4 to 7
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``clk_eng``, ``u_pair_b``
     - as chains 0 to 3
   * - 8 to 11
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - ``clk_eng``, ``u_pair_c``
     - as chains 0 to 3
   * - 12 to 15
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - ``clk_eng``, ``u_pair_d``
     - as chains 0 to 3
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_eng``, top
     - 2,471
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``clk_sym``, top
     - 340
   * - 18
     - ``scan_in[18]``, ``scan_out[18]``
     - ``clk_reg``, top
     - 60

The lengths are those that the scan stage wrote for the partition at
commit b99074c and the top at 6c58940, whose scan stage comes before the
changes since 1.0 and gave the same chains
(``build/flow/cx_pair/scan_chains.txt`` and
``build/flow/ceroxylon/scan_chains.txt``), 21,003 flops in all. Chain 16
sets the shift time, 2,471 cycles or 98.8 us a load at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - function
     - 0
     - 0
     - reset synchronizers and clock gates work
   * - shift
     - 1
     - 1
     - every clock at 25 MHz, all clock gates open, resets straight from the
       pins
   * - capture
     - 1
     - 0
     - functional paths, clock gates open, resets straight from the pins

Sign-off times ``func`` and ``shift``. Capture has no mode of its own, since
it runs the functional paths, which ``func`` times at full speed.
``scan_en`` and ``test_mode`` change only while all three clocks are
stopped, so no mode times them. The macros are not on any chain. Scan shift
can write rows 0 to 15 of the coefficient store (see the memory map), so the
block must get an engine reset with ``test_mode`` low after any scan test
and before functional use.

Power and IR drop
=================

The static IR-drop limit of the specification is 3% per rail for the block,
shared as 1.5% in the partition and 1.4% at the top (sign-off limits of each
level), because the two drops add. Power is that of the sustained run
(testbench run ``workload``, activity from 2,073 to 144,471 ns, 1,108
blocks) at the typical corner, 1.20 V and 25 C.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cx_pair``
     - ``ceroxylon``
     - Both levels
   * - IR drop VDD
     - 0.880% (10.6 mV)
     - 0.106% (1.28 mV)
     - 0.986% (11.9 mV)
   * - IR drop VSS
     - 0.118% (1.41 mV)
     - 0.098% (1.18 mV)
     - 0.216% (2.6 mV)
   * - Limit per rail
     - 1.5%
     - 1.4%
     - under 3%
   * - Power
     - 94.80 mW, of which 24.14 mW in the four macros and 17.11 mW in the
       clock tree
     - 399.7 mW, of which 379.2 mW in the four partitions
     -

The drops per level come from sign-off's ``ir`` check in the two reports
above, and the sum from ``scripts/ir_sum/ir_sum.py``, run on them:

.. code-block:: text

   PASS VDD: 0.880% partition + 0.106% top = 0.986% (11.9 mV), limit under 3.0%
   PASS VSS: 0.118% partition + 0.098% top = 0.216% (2.6 mV), limit under 3.0%

Each level is analysed with ideal supplies at its own pins (the partition at
its TopMetal1 pins, the top at its TopMetal2 pins). The chip's drop up to
the top's TopMetal2 pins is not included and adds to these figures. The
power activity comes from a simulation without cell delays, so glitch power
is left out.

SRAM views and hold
===================

The partition is timed with these Liberty files at each corner. The flow
reads them from the run-time copy of the kit and sign-off from the installed
copies. The top reads the partition's timing views, which are written from
the same set, one corner a session. Since 1.0 each view's setup and hold
values at the inputs include what the constraints' 5% derates take from
the partition's own clock latency and input paths, which
``write_timing_model`` leaves out (``flow/view_derates.tcl``); for the
routed partition that is up to 0.22 ns at the slow corner and 0.09 ns at
the fast one.

=================  =====================================  =============================================
Corner             Standard cells                         SRAM
=================  =====================================  =============================================
slow, 1.08 V       ``sg13g2_stdcell_slow_1p08V_125C``     ``RM_IHPSG13_2P_64x32_c2_slow_1p08V_125C``
                   (125 C)                                (125 C)
typical, 1.20 V    ``sg13g2_stdcell_typ_1p20V_25C``       ``RM_IHPSG13_2P_64x32_c2_typ_1p20V_25C``
                   (25 C)                                 (25 C)
fast, 1.32 V       ``sg13g2_stdcell_fast_1p32V_m40C``     ``RM_IHPSG13_2P_64x32_c2_fast_1p32V_m55C``
                   (-40 C)                                (-55 C)
=================  =====================================  =============================================

The temperatures are those in the headers of the Liberty files
(``nom_temperature`` and the operating conditions). The kit has no SRAM
view at -40 C, so the fast corner times the macros 15 C colder than the
cells around them, and hold is tightest at this corner. The macro's
clock-to-output and its hold requirements at its pins are therefore the
-55 C values, and how far they differ at -40 C is not known from the kit. In
the partition's sign-off run the worst hold slack at a macro input at the
fast corner is +0.057 ns (``B_DIN[9]`` of
``u_store/g_macro[1].u_macro/u_sram``, from ``u_update/write_data[41]``)
and +1.178 ns on the read data into the row register
(``build/signoff/cx_pair/timing/func/fast_1p32V_m40C/sta.tsv``). Those
margins must cover the difference. A chip sign-off at -40 C with its own
SRAM views must time these paths again.

Recorded results
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Replica latency
     - 52 symbol periods (every replica)
     - ``bench_replica_latency``
   * - Engine cycles per block, sustained
     - 16
     - ``bench_block_cycles``
   * - Blocks checked bit-exact in the sustained run
     - 1,108
     - ``bench_sustained_blocks``
   * - Error magnitude over the run (ERR_MAG)
     - 293 to 78.2
     - ``bench_err_mag_start``, ``bench_err_mag_end``

These are the testbench's figures in the sign-off runs of both levels,
which agree. The same run counts the coefficient writeback at the macros'
ports (interface specification, section Writeback in the sustained run):
70,976 rows were due, 70,976 were written on their cycle, and none was
deferred or dropped.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final layouts,
one corner or mode a session, with a header that names the generator and
the source database. The text views are kept in ``handoff/`` of the
repository and the rest in ``build/handoff``; ``handoff/MANIFEST.csv``
lists every file with its size and SHA-256.

=================================  ====================  ===================
View                               ``cx_pair``           ``ceroxylon``
=================================  ====================  ===================
GDS                                build                 build
LEF, with antenna figures          repository            repository
Liberty, slow, typical and fast    repository            repository, per mode
Netlist, physical and simulation   build                 build
SPEF, slow, typical and fast       build                 build
SDC, func and shift                repository            repository
Pin order, north and south         \-                    repository
Spare cells, with places           repository            repository
=================================  ====================  ===================

The top has one Liberty file for each sign-off mode and corner
(``ceroxylon_func_slow.lib`` and so on), written from that mode's
constraints, since the modes hold ``scan_en`` and ``test_mode`` at
different values and time different ports. Its setup and hold values count
from the clock pins and include the constraints' 5% derates. Each input,
clock pins included, is modelled at the slew of ``sg13g2_buf_4`` driving
it, and the buffer's own delay is left to the reader. On the reset pins the
values leave out the block's clock latency, because the hand-off SDC bounds
those pins with ``set_max_delay -ignore_clock_latency``, and they are valid
only under those bounds. ``make port-agreement`` times every port of the
top to each clock flat and through the top's Liberty of each mode (setup at
the slow corner, hold at the fast one) and fails on a difference over
20 ps or on a check that the Liberty lacks. Paths that run into the
partitions (the scan ports and, in shift, ``rst_eng_n``) are modelled
through the partition's own views and carry their error.

The read-back links the top's netlist against the hand-off LEF and Liberty
in a fresh session and fails on a pin dropped from the partition's LEF.
The netlist against the GDS is sign-off's LVS at each level. The pin order
of both neighbours is written from the top's layout, and a check holds it
to the released LEF. The coefficient store is described in the memory map.

Spare cells and metal-only ECOs
===============================

Both levels carry clusters of spare cells for a functional change after
tape-out. Each cluster holds two ``sg13g2_inv_2``, one ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_4``, a
``sg13g2_tielo`` and a ``sg13g2_tiehi``, and one ``sg13g2_sdfrbpq_1`` for
each clock domain that has flops within one grid pitch of the cluster. The
clusters sit on a square grid, each in the free row nearest its grid
point, outside a keep-out around every macro, and are placed after the
scan stage's repair and before the clock tree (``flow/spares.tcl``).

==============================  ==============  ==============
Figure                          ``cx_pair``     ``ceroxylon``
==============================  ==============  ==============
Grid pitch (um)                 130             140
Keep-out around macros (um)     40              20
Clusters                        66              77
Cells                           594             744
Spare flops                     66              130
Area (um2)                      9,221           14,112
Share of the final cell area    1.36%           4.16%
Farthest nearest cluster (um)   128.5           140.0
==============================  ==============  ==============

The partition's keep-out covers the SRAMs' halo and the pin strips beside
them, whose rows carry the macros' pin wiring. The top's rows lie only in
its strips and the west end, and 150 um between clusters along 4.9 mm of
strip takes 77 clusters, about three times the 1.5% of cell area that a
denser design would spend. Two of the top's clusters have no clock domain
in reach, hence no flop, and their unloaded ``tiehi`` cells are removed
on the routed database (``flow/spare_ties.tcl``), so the top holds 744
spare cells.

Every gate input is tied to its cluster's ``tielo`` net, and the gates
and tie cells are dont_touch, so no repair removes or resizes them. The
spare flops are sinks of their domain's clock tree, with D, SCD and SCE on
the ``tielo`` net and RESET_B on the ``tiehi`` net. They are on no scan
chain and carry no dont_touch, which the clock tree builder does not
accept on a sink. In the partition, each spare flop farther than 150 um
from its leaf buffer is given a clock buffer of its own on the routed
database (``flow/clock_reach.tcl``). ``handoff/LEVEL/LEVEL_spares.csv``
lists every spare with its cell, lower-left corner and orientation, and
for a flop the net of its clock pin.

A metal-only ECO starts from the released final database:

* the change is written as a netlist edit on that database, each new
  function taken from the nearest cluster, with the inputs that it uses
  moved off the tie net and its output joined to the new load
* each touched net loses its wires (``odb::dbWire_destroy``), and an
  incremental global route and a detailed route join the changed pins
* the result is signed off with ``[frozen]`` started from the released
  database, ``keep = ["base_layers", "pins", "outline"]``, and ``layers``
  naming the metal and via layers that the change may touch

In the partition only Metal1 to Metal5 and their vias may change, since
TopMetal1 carries its straps and supply pins. At the top the signal layers
reach TopMetal1, and TopMetal2 with its supply pins stays as released.
``base_layers`` then holds every cell, diode and fill cell in its place.

Still to do at chip level
=========================

Both levels pass sign-off on main's layouts, and the sign-off pending
list is empty. Release 1.0 is declared on the code of 7e9133a (release
notes in ``doc/``), and the README (section Status) lists what stays
open. The chip team must:

* balance each neighbor's clock to the block's mean arrivals above, or
  re-derive the port budgets
* keep ``clk_eng`` and ``clk_reg`` within the ranges under Clocks, and feed
  ``clk_reg`` from the host's own clock
* run the clocks through every reset, hold each pin for its minimum width
  and follow the power-on order above
* measure L for its receive path and write ERR_DELAY and CTRL after every
  engine reset
* connect the equalizer with the replica subtracted and the error sign as
  above
* hold ``test_mode`` and ``scan_en`` low in function, connect the 19 chains
  and reset the engine after scan
* feed VDD and VSS to the top's TopMetal2 pins and add the chip's own drop
  to the block's figures
* time the macros' hold at -40 C with the margins above in mind
* time the chip against the top's Liberty of each mode with the hand-off
  SDC's bounds on the reset pins, or time the block flat
* take the pin order of both neighbours from ``handoff/ceroxylon``, not from
  the bit order of the ports, which the pin placer does not keep

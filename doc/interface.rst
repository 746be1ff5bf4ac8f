======================================
Ceroxylon-EC interface specification
======================================

This page gives what is seen at the ports and registers of ``ceroxylon``,
fully enough to verify the block from its ports. The function and the
arithmetic are in the specification's plan (doc/plan.rst), sections Function
and Top level.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_eng``
     - in
     - 1
     -
     - north, centre
     - 137.5 MHz
   * - ``clk_sym``
     - in
     - 1
     -
     - north, centre
     - 125 MHz
   * - ``rst_eng_n``
     - in
     - 1
     - async
     - north, centre
     -
   * - ``rst_sym_n``
     - in
     - 1
     - async
     - north, centre
     -
   * - ``tx_sym_a`` .. ``tx_sym_d``
     - in
     - 3 each
     - ``clk_sym``
     - north, centre
     - input 3.2 ns
   * - ``slc_err_a`` .. ``slc_err_d``
     - in
     - 8 each
     - ``clk_sym``
     - south, below own partition
     - input 3.6 ns
   * - ``replica_a`` .. ``replica_d``
     - out
     - 14 each
     - ``clk_sym``
     - south, below own partition
     - output 4.0 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - west
     - 25 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - west
     -
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - west
     - input 18 ns
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - west
     - input 18 ns
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - west
     - input 18 ns
   * - ``reg_wdata``
     - in
     - 16
     - ``clk_reg``
     - west
     - input 18 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - west
     - output 18 ns
   * - ``reg_rdata``
     - out
     - 16
     - ``clk_reg``
     - west
     - output 18 ns
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - shift mode
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - held low in function
   * - ``scan_in``
     - in
     - 19
     -
     - west
     - shift mode
   * - ``scan_out``
     - out
     - 19
     -
     - west
     - shift mode

All data ports are sampled or driven on the rising edge of their clock.
Scan chains 0 to 15 are the partitions' (four per partition, ``u_pair_a``
first), chain 16 holds the top's ``clk_eng`` flops, 17 its ``clk_sym`` flops
and 18 its ``clk_reg`` flops. In functional mode ``scan_en`` and
``test_mode`` are low and ``scan_out`` carries no defined value.

Symbols and errors
------------------

One symbol per pair is sampled on every ``clk_sym`` edge (code table in the
plan, section Symbols). The slicer error is 8-bit two's complement, the
slicer input minus the slicer's decision, with the replica already
subtracted by the equalizer. err(n), sampled with symbol n, belongs to
symbol n - L, where L (53 to 68) is the ERR_DELAY register plus 53. The block
reads only the error sampled with the last symbol of each block of 16, so the
other errors are ignored.

Replicas
--------

The replica of symbol n leaves the output register on the edge that samples
symbol n+52: ``replica_x`` holds the replica of symbol n from that edge until
the next one, on which the equalizer samples it. Replicas are 14-bit two's
complement.
They are zero:

* during the symbol side's reset and for symbols 0 to 51 after it (no block
  before symbol 0 exists);
* for every symbol of a late block (interface section Late blocks).

Block timing
------------

Block b holds symbols 16b to 16b+15. Its replicas are output on the edges
that sample symbols 16b+52 to 16b+67. The engine needs 16 engine cycles per
block, against 17.6 at the nominal clocks, and accepts a start 16 cycles
after the previous one. With ``clk_eng`` slowed until a block spans only 16
engine cycles of symbols (8 ns x 16 / 16 = 8 ns, or just under), every block
must still be processed and its replicas must still be on time.

Late blocks
-----------

A block is late when its replicas were not written into the ping-pong
buffer and seen by the symbol side before its first replica is due. That
happens only when the engine dropped or lost the block after a reset. A late
block's 16 replicas are output as zero. Its late event sets the pair's
STATUS.LATE bit and increments LATE_COUNT, provided that the engine is up
when the event reaches it (section Resets).

A ``clk_eng`` slower than ``clk_sym`` is outside the interface. Blocks are
then lost, a replica can carry an earlier block's value, and DROPPED and
LATE_COUNT are not exact until an engine reset with the clock back in range.

Register port
=============

The port is a four-phase request and acknowledge in ``clk_reg``:

1. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` is high.
2. The block carries out the access once, in ``clk_eng``, and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the register's value while
   ``reg_ack`` is high. It is zero at all other times and after a write.
3. The host drops ``reg_req``. The block drops ``reg_ack`` on the next
   ``clk_reg`` edge.
4. The host may raise ``reg_req`` for the next access on any later edge. The
   block does not start it until the engine has dropped its own acknowledge
   of the previous access, so an old acknowledge never answers a new request.

With the engine up, an access starts on the first ``clk_reg`` edge that
samples ``reg_req`` high, but not before the 3rd edge after the previous
``reg_ack`` rose. ``reg_ack`` rises on the 3rd edge after the start.
``reg_ack`` never rises while the engine is in reset or clearing
its store, nor while the register side is in reset. Once it has risen, it
stays high until ``reg_req`` falls, even through an engine reset, and no
request is passed to the engine meanwhile.

Register map
============

Registers live in ``clk_eng`` and are 16 bits wide. Addresses not listed read
as zero and ignore writes. Read-only fields ignore writes. Every register
returns to its reset value on an engine reset.

=======  ============  ======  =========  ==========================================
Address  Name          Access  Reset      Fields
=======  ============  ======  =========  ==========================================
0x000    ID            RO      0xCE01     identification
0x001    ERR_DELAY     RW      0x0007     [3:0] L - 53 (L = 53 .. 68)
0x002    BUSY_CYCLES   RO      0x0000     [4:0] engine cycles the row sequencer was
                                          busy in the last block (16)
0x003    DROPPED       RW      0x0000     [7:0] blocks dropped by the block
                                          sequencer, saturating at 255; a write
                                          of any value clears it
0x010    CTRL_A        RW      0x0044     [2:0] MU_ECHO, [6:4] MU_NEXT, [8] FREEZE
0x011    STATUS_A      RW1C    0x0000     [0] LATE, [1] COEF_SAT; writing 1 clears
0x012    LATE_COUNT_A  RW      0x0000     [7:0] late blocks, saturating at 255;
                                          a write of any value clears it
0x013    ERR_MAG_A     RO      0x0000     [11:0] smoothed error magnitude
0x020    pair b        ..                 as 0x010 .. 0x013
0x030    pair c        ..                 as 0x010 .. 0x013
0x040    pair d        ..                 as 0x010 .. 0x013
=======  ============  ======  =========  ==========================================

The pair registers of pair p sit at 0x010 + 0x010 p.

* MU_ECHO and MU_NEXT are the exponents of the step 2^mu (0 to 7) of the echo
  and of the NEXT taps.
* FREEZE holds the writeback of the pair's coefficients.
* ERR_MAG is updated at each block start with the block's error:
  ``ERR_MAG = ERR_MAG - (ERR_MAG >> 4) + abs(err(m))``, in 12 bits. It settles at
  about 16 times the mean magnitude.
* COEF_SAT is set when a coefficient update of the pair that was written
  back saturated.
* BUSY_CYCLES is loaded 16 cycles after each start with the number of cycles
  that the row sequencer was busy for it.

Where requests meet
===================

=====================================================  ============================================
Case                                                   Outcome
=====================================================  ============================================
Write of CTRL or ERR_DELAY against a block start       the block uses either the old or the new
                                                       value for all its rows; every later block
                                                       uses the new value
STATUS bit set and cleared by a write in one cycle     set wins, the bit stays 1
DROPPED or LATE_COUNT incremented and cleared in one   the count is 1 afterwards
cycle
Saturating counter at 255 and a new event              stays 255
Access while the engine is in reset or clearing        held: carried out once the engine is up
                                                       again, then acknowledged
Engine reset after ``reg_ack`` rose                    ``reg_ack`` stays high until ``reg_req``
                                                       falls; the access is not repeated
Engine reset while a request is pending                the access is carried out after the engine
                                                       is up again (a write done just before the
                                                       reset is erased by it and done again)
Register-side reset during an access                   ``reg_ack`` and ``reg_rdata`` go low; a write
                                                       may or may not have taken effect
Request held across a register-side reset              carried out once the register side is up
=====================================================  ============================================

Resets
======

Each reset pin is synchronized in its own domain: the domain's logic enters
reset a fixed number of its own clock edges after the pin falls, and leaves
it the same number after the pin rises. Other domains first stop taking
transfers from the domain, then clear their side of each crossing with it.

A reset pin must be held low for at least four periods of its own clock and
of every clock that receives from its domain: 32 ns for ``rst_sym_n``
(``clk_sym``, ``clk_eng``), and 160 ns for ``rst_eng_n`` and ``rst_reg_n``
(``clk_reg``). A shorter pulse is outside the interface. The block then
leaves every domain in a known state after the next full-width reset, but
the blocks and errors in flight during the pulse are undefined. Between two
pulses a pin stays high for at least two periods of its own clock.

===============  ====================================  ==========================================
Reset            During                                After release
===============  ====================================  ==========================================
``rst_sym_n``    Replicas go to zero 6 ``clk_sym``     The symbol side leaves reset on the 7th
                 edges after the pin falls. The        ``clk_sym`` edge after the pin rises; that
                 engine drops the words and the block  edge samples symbol 0 of block 0. Replicas
                 in collection; blocks that it had     are zero until symbol 52. The engine keeps
                 started are processed but their       its coefficients and its history, and
                 replicas are not sent. A block is     block 0 continues that history.
                 processed when the pin falls 12 or
                 more engine cycles after the
                 ``clk_sym`` edge that writes its
                 last symbol into the FIFO (the edge
                 after the one that samples it). It
                 is not processed when the pin falls
                 more than 4 engine cycles before
                 that edge. Between the two, either
                 can happen. Error hold registers
                 clear.
``rst_eng_n``    The engine enters reset 22 engine     The engine leaves reset after 22 cycles,
                 cycles after the pin falls. Blocks    clears its store (16 cycles) and is then
                 in flight and in collection are       up. The symbol side resumes writing words
                 lost, so their replicas are late      2 to 3 ``clk_sym`` edges after that. The
                 (zero). Registers return to their     first block whose first word is written
                 reset values, coefficients and        after that is the first one processed;
                 history to zero.                      earlier symbols count as zero.
``rst_reg_n``    ``reg_ack`` and ``reg_rdata`` go low  The register side leaves reset on the 4th
                 3 ``clk_reg`` edges after the pin     ``clk_reg`` edge after the pin rises. A
                 falls. The engine drops a request     request held high is then carried out and
                 that it had not answered. The host    acknowledged on the 7th edge after the
                 may drop ``reg_req`` once the pin is  rise.
                 low. ``reg_ack`` can still rise on
                 the 1st or 2nd edge, whatever
                 ``reg_req`` does.
===============  ====================================  ==========================================

After an engine reset the symbol side resumes on the edge on which it first
sees the engine up (the 2nd or 3rd ``clk_sym`` edge after the engine's
``up`` flag rises). The symbol sampled on that edge is the first written.
Its block is normally partial and counted in DROPPED. When the symbol side
is released before the engine is up at power-on, DROPPED and LATE_COUNT
hold counts after bring-up, so the host clears them, or releases
``rst_sym_n`` last.

The host must write CTRL and ERR_DELAY again after an engine reset. A late
block whose read start falls more than 6 engine cycles before the engine is
up (40 engine cycles after ``rst_eng_n`` rises) is not counted in
STATUS.LATE or LATE_COUNT. One whose read start falls 2 or more cycles after
it is up is counted. Between the two, it may or may not be counted.

Writeback in the sustained run
==============================

The coefficient writeback is not visible at the ports, so the testbench
counts it at the pins of the 16 macros, against the rule in the plan,
section Engine pipeline, Writeback. The count runs in every run, and the
sustained run (run ``workload``, about 1,100 blocks at the nominal clocks)
prints its figures.

==========================  ==========================================  ===================
Figure                      Counts                                      Limit
==========================  ==========================================  ===================
``writeback_rows_due``      rows owed, 16 per block and partition       at least 65,536
``writeback_rows``          rows written on their due edge              equal to rows due
``writeback_deferred``      rows written on a later edge                0
``writeback_dropped``       rows never written                          0
==========================  ==========================================  ===================

65,536 rows are 1,024 blocks in each of the four partitions. In the
sustained run, rows are owed by every block that a partition starts from the
release of ``rst_sym_n`` until 40 engine cycles before the run ends. The
writes of later blocks are still matched with their own rows. The other
runs count from their start and print no figures. Every run also fails on a partial write, a partial read, a write that no due row
explains, a write at port A or a read at port B.

How the count is made
---------------------

The testbench's simulation model of ``RM_IHPSG13_2P_64x32_c2``
(``tb/models``) contains the PDK's own model, which ``make sram-model``
copies under build/ with its module renamed, and passes every pin through
unchanged. On each clock edge it reports the port A reads and the port B
writes, with the time and the address, to a package of the testbench. The
macro has no bit mask, so a port B write always writes the whole word. The
testbench takes the edge number from its own ``clk_eng`` and the partition
from the instance path (``u_pair_a`` to ``u_pair_d``). The macros keep their
names and pins in the netlists, so the count runs alike in gate-level
simulation.

The schedule comes from the macros' own reads and from what the testbench
applied:

* when all four macros of a partition read row r on edge e, the block
  started on edge e - r - 1 and the row is due at port B on edge e + 5;
* a block owes its rows when FREEZE was clear at its start, and none when it
  was set. A write of its row on the due edge then counts as a write that
  no due row explains;
* FREEZE is known from the CTRL writes of the register port. A write whose
  span from request to acknowledge comes within two engine cycles of the
  start leaves the block's rows undecided;
* an engine reset returns FREEZE to 0. A row that falls due after
  ``rst_eng_n`` falls, of a block that started before the engine was up
  again, is undecided. From that fall until two cycles after the engine is
  up, accesses that no due row explains, the store clear among them, are
  not taken as stray or partial.

An undecided row may be written on its due edge or not at all. Undecided
and frozen rows are printed with the count but are not rows due.

What the count cannot see
-------------------------

* A block that a partition never starts, or a row that port A never reads,
  owes nothing here. A missing block shows as a late block, and a row left
  out of the read shows in the replicas.
* The data written is not checked here. The replicas check it.
* A row that is read on the wrong edge moves its own due edge with it. The
  replica latency checks the read timing.
* Rows around an engine reset and around a FREEZE write that meets a block
  start are not decided, so a late write of such a row passes. The
  sustained run has neither.

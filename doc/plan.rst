=======================================
Ceroxylon-EC specification and plan
=======================================

Ceroxylon-EC cancels the echo and the near-end crosstalk (NEXT) of one
1000BASE-T port. It takes the four transmitted PAM5 symbol streams and the
four slicer errors, and returns one 14-bit replica per wire pair, exactly 52
symbol periods after the symbol that it belongs to entered. The equalizer
subtracts the replica from its own signal. The block is closed on IHP SG13G2
at 137.5 MHz on the slow corner, as four identical hardened partitions
(``cx_pair``) and a top level (``ceroxylon``) in a strip four times as long
as it is wide.

The ports, the register map and every outcome that a port can show are given
in the interface specification (doc/interface.rst). This page holds the
function, the arithmetic, the engine pipeline, the memory map, the clocking
and resets, and the floorplan.

Names
=====

============================  ==================================================
Item                          Name
============================  ==================================================
Top level                     ``ceroxylon``
Partition                     ``cx_pair``, instances ``u_pair_a`` .. ``u_pair_d``
Clocks                        ``clk_eng`` 137.5 MHz, ``clk_sym`` 125 MHz,
                              ``clk_reg`` 25 MHz, asynchronous to each other
Resets (active low)           ``rst_eng_n``, ``rst_sym_n``, ``rst_reg_n``
Modes                         ``func``, ``shift`` (scan shift, every clock 25 MHz)
Sizing parameter              ``COLUMNS`` (C) in ``cx_pkg``, 16
Memory macro                  ``RM_IHPSG13_2P_64x32_c2``, behind ``cx_sram_2p64x32``
Withdrawn shape               ``RM_IHPSG13_2P_256x32_c2_bm_bist``, never used
============================  ==================================================

Pairs are numbered a = 0, b = 1, c = 2, d = 3. For partition p, pair p is its
own pair and pairs p+1, p+2 and p+3 are taken modulo 4.

Function
========

Symbols
-------

A transmit symbol is a 3-bit two's complement code. Five codes are PAM5
levels and three are unused. An unused code is taken as level 0 by the
filter and by the update, and it is replaced by 0 at the input register, so
no other unit ever sees it.

=======  =====
Code     Level
=======  =====
3'b000   0
3'b001   +1
3'b010   +2
3'b110   -2
3'b111   -1
3'b011   0 (unused)
3'b100   0 (unused)
3'b101   0 (unused)
=======  =====

Symbol n of a pair is the one sampled on the n-th rising edge of ``clk_sym``
after the symbol side left reset (edge 0 samples symbol 0). The slicer
error sampled on the same edge is called err(n).

Filter
------

Each partition holds 128 coefficients of 16 bits (two's complement): an
80-tap echo canceller e[0..79] on its own pair's symbols, and three 16-tap
NEXT cancellers c1, c2, c3 on the symbols of pairs p+1, p+2 and p+3.
Symbols are processed in blocks of C = 16. Block b holds symbols
n0 = 16b to m = n0 + 15. For every column j from 0 to C-1 the partition
computes

.. code-block:: text

   acc[j] = sum_{k<80} e[k] * x_p[n0+j-k]
          + sum_{q=1..3} sum_{k<16} c_q[k] * x_{p+q}[n0+j-k]

Symbols before symbol 0 of the current history (after a reset) count as 0.
Each product is 18 bits (a shift, a negation or zero), four lanes add to 20
bits, eight lanes to 21 bits, and the accumulator over 16 rows is 25 bits,
which cannot overflow (128 products of at most 2^17 in magnitude).

The replica of symbol n0+j is

.. code-block:: text

   replica = sat14( (acc[j] + 32) >>> 6 )

that is, the accumulator is rounded half up at bit 6 and saturated to
-8192 .. 8191. One replica unit is 64 coefficient units per symbol level.

LMS update
----------

After the filter pass every coefficient of the block is written back once.
The error used is err(m), sampled in the block's last period. Because the
receive path is L periods long, err(m) belongs to symbol m - L, so tap k is
moved by the symbol that was multiplied into that replica:

.. code-block:: text

   e[k]   = sat16( e[k]   + s * x_p[m-L-k]     * 2^mu_echo )   k < 80
   c_q[k] = sat16( c_q[k] + s * x_{p+q}[m-L-k] * 2^mu_next )   k < 16

where s = sign(err(m)) is +1, -1, or 0 when err(m) is zero. L is the error
delay register field, 53 to 68. The slicer error is the slicer input minus
its decision, and the slicer input is the equalizer output after the replica
has been subtracted. A positive error therefore means that the replica was
too small, and the update above raises it. This polarity is part of the
interface with the equalizer.

``sat16`` clamps to -32768 .. 32767. A clamp that is written back sets the
pair's COEF_SAT status bit, and a clamp in a frozen block writes nothing and
sets nothing. When the pair's FREEZE bit is set the row is read and filtered as usual,
and the write enable of its writeback is held low.

Step sizes, FREEZE and L are captured at the block start and used for the
whole block, so a register write takes effect from a whole block.

History
-------

The filter reads the own pair's last 79+C = 95 symbols and each other
pair's last 15+C = 31. The plan keeps 96 and 32, its round sizes. The
update reads back to m-L-79, so an update history beside the window keeps
L_max - C = 52 older symbols of each pair. Each partition therefore holds
148 own symbols and 84 symbols of each other pair, 1,200 bits, shifted by C
symbols at each block start.

Engine pipeline
===============

The coefficients sit in 16 rows of 128 bits, eight coefficients a row. The
array of 8 lanes by 16 columns consumes one row a cycle, so a block takes
exactly 16 engine cycles against 17.6 available (16 periods of 8 ns over
7.272 ns). Block starts come 17 or 18 cycles apart. The engine accepts a start
16 cycles after the previous one, so synchronizer jitter never drops a block.

Row r of a block is read in cycle r, counted from the cycle after the start
pulse is sampled, and moves down this pipeline:

=====  ==============================================================
Cycle  Work
=====  ==============================================================
r      row address to port A of all four macros; the row's symbol
       slice (23 symbols) and update slice (8 symbols) are selected
r+1    read data (5.2 to 5.4 ns after the clock at the slow corner)
       into the row register, which is placed at the macro pins
r+2    row copied into four column-group registers (fan-out)
r+3    product select, sum of four lanes in each half array;
       LMS step formed
r+4    sum of the two halves, accumulate (row 0 loads);
       LMS sum and saturation
r+5    writeback of row r on port B
=====  ==============================================================

Each row carries its own symbol slice, update slice, error sign, step size
and freeze bit down the pipeline, so two blocks in flight never share them.
The accumulators hold their result after row 15, and the 16 replicas leave
the partition on ``rep_data`` with ``rep_valid`` in cycle 21, 22 engine
cycles after the start pulse was sampled.

Row r is read in cycle r and written in cycle r+5. Read and write ports of
a macro never see the same row in the same cycle, and a block that starts 16
cycles later reads row r in cycle 16+r, after the writeback of cycle r+5. An
assertion in the partition checks that no read meets a pending write of the
same row.

Writeback
---------

A row is one partition's 128-bit coefficient row, written through port B of
its four macros in one cycle at one address. Every block that a partition
starts owes it its 16 rows, once each. A block that starts with FREEZE set
owes none, since its write enables are held low.

The edge of ``clk_eng`` on which the partition samples ``blk_start`` high is
edge 0. Row r is presented to port B in cycle r+5 and is due on edge r+6,
which ends that cycle and on which the macros take it. Port A takes the
row's address on edge r+1, so at the macro pins every row is due on port B
five edges after port A read it. At the minimum start spacing of 16 cycles,
row 15 of one block and row 0 of the next are due on adjacent edges, so port
B has no spare cycle for a row that missed its own.

A due row is:

* written when all four macros have ``B_MEN`` and ``B_WEN`` high and
  ``B_ADDR`` equal to r on its due edge;
* deferred when it is not written then, and all four macros write address r
  together on a later edge, before the same row of the next block is due;
* dropped when neither happens.

A write by only some of the macros, or with differing addresses, writes no
row. In operation every due row is written, and no row is deferred or
dropped, nor written partly or without being due.

Symbol selection
----------------

With the history indexed from the newest symbol (d = 0 is x[m]), row r of
the echo filter (r < 10) and its lane l hold tap k = 8r+l, and column j
needs x[n0+j-k] = hist[(C-1-j) + 8r + l]. The row therefore reads the
23-symbol slice hist[8r .. 8r+22], and column j lane l takes slice element
15-j+l. Rows 10 and 11 read the history of pair p+1 with r' = r-10, rows 12
and 13 pair p+2, rows 14 and 15 pair p+3, in the same way.

The update of lane l in row r reads hist[L + 8r' + l], an 8-symbol slice
that starts at L + 8r'.

Memory map
==========

Each partition holds four ``RM_IHPSG13_2P_64x32_c2`` macros (64 words of 32
bits, two ports). Port A only reads and port B only writes. ``A_DLY`` and
``B_DLY`` are tied to 1 as the datasheet requires.

==========  ============  ==========================================
Macro       Bits          Content
==========  ============  ==========================================
0           15:0, 31:16   lanes 0 and 1
1           15:0, 31:16   lanes 2 and 3
2           15:0, 31:16   lanes 4 and 5
3           15:0, 31:16   lanes 6 and 7
==========  ============  ==========================================

========  ============================================
Address   Row content
========  ============================================
0 .. 9    echo taps 8r .. 8r+7 (tap 8r + lane)
10, 11    NEXT taps 0 .. 15 of pair p+1
12, 13    NEXT taps 0 .. 15 of pair p+2
14, 15    NEXT taps 0 .. 15 of pair p+3
16 .. 63  never enabled
========  ============================================

After the engine reset is released, each partition writes zero into rows 0
to 15 (16 cycles) before it raises ``ready`` and accepts a block. The block
uses 16 macros against the limit of 20, and no instance of the withdrawn
shape. The store takes one row read and one writeback in each of 16 cycles
of every block, on separate ports and rows, so it never conflicts.

Top level
=========

Symbol path
-----------

The four transmit symbols are sampled in an input register at the north
centre on every ``clk_sym`` edge. The next edge writes a 14-bit word into an
asynchronous FIFO of depth 8 with Gray pointers: the four symbols, a
block-last flag (the word's position in the block is C-1) and the block
number's low bit. The engine side pops one word a cycle onto a pipelined
14-bit bus that runs both ways along the north strip, and a copy of each
word reaches every partition's staging register, rotated so that the
partition's own pair comes first.

Symbol n is written into the FIFO on the edge after the one that samples
it. The word holds the four symbols (pair a in bits 2:0), the block-last flag
in bit 12 and the block number's low bit in bit 13. A word that finds the
FIFO full is lost, which happens only when ``clk_eng`` is slower than
``clk_sym``.

The block sequencer at the engine side counts the words of each block. A
block is complete when C consecutive words with the same block bit arrived
after the engine came up. When the block-last word of a complete block is
at the head of the FIFO, the sequencer pops it and issues a start, provided
that the previous start was at least 16 cycles earlier. Otherwise the word
waits in the FIFO for the cycle or two that are missing, so that
synchronizer jitter never drops a block. An incomplete block whose
block-last word arrives, such as the partial first block after an engine
reset, is dropped and counted in DROPPED. A block that was being collected
when the engine saw the symbol side go down is discarded without counting.
The start travels with the bus, one cycle behind the block's last word.

The bus has a centre stage, then two registers to partitions b and c and
three to partitions a and d. The settings from the register file (step
sizes, freeze, L) reach every partition one cycle ahead of the start that
takes them, so a register write applies to all four pairs from the same
block.

Error path
----------

Each pair's slicer error is sampled into a hold register below its own
partition in the south strip, on the edge that samples the block's last
symbol. The hold register also keeps the block number's low bit, which
selects the ping-pong half of the block's replicas, since the bus has no
spare bit for it. This holds as long as the start reaches the pair within
16 periods of the block's last symbol (7 to 9 at the nominal clocks). The engine side copies the hold register at the block start, which
follows from the FIFO's pointer synchronizer. The hold register then stays
unchanged for 16 more periods. The sign goes to the partition, and the
magnitude updates the pair's ERR_MAG register.

Replica path
------------

Per pair, a ping-pong buffer of two blocks in the south strip takes the 16
replicas of block b into half b mod 2 in one engine cycle, and then toggles
that half's written flag. The flag is synchronized into ``clk_sym``.

The symbol side reads block b starting on the edge that samples symbol
16b + 52, which is block b+3, position 4. The half is fresh if its
synchronized written flag changed since the previous read start. A fresh
half is sent one replica a period through the output register. A half that
is not fresh is late: the block's 16 replicas are sent as zero and the pair's
late event is counted in the engine's STATUS and LATE_COUNT registers. The
first three blocks after the symbol side leaves reset have no predecessor and
send zero without a late event. A read that has started is sent whole. A read
start that falls while the symbol side sees the engine down sends zeros and
gives a late event, except for those first three blocks. Blocks that the
engine finishes while it sees the symbol side down are not written.

Budget
------

Latency from the block's last symbol, at C = 16, in symbol periods of 8 ns:

==============================================================  ========
Step                                                            Periods
==============================================================  ========
last symbol into the input register                             1
FIFO write, pointer synchronizer and pop, 4 engine cycles        3.6
broadcast along the strip and staging register, 2 cycles        1.8
partition pipeline, 22 cycles                                   20.0
ping-pong write and written-flag synchronizer into ``clk_sym``  3.9
output register                                                 1
total after the block's last symbol                             31.3
==============================================================  ========

The first replica of a block is due 52 - (C-1) = 37 periods after the
block's last symbol, so about 5.7 periods remain (4.8 when the first
synchronizer stage resolves late).

Clocking and resets
===================

Crossings
---------

============================  ==================================================
Crossing                      Scheme
============================  ==================================================
symbols, sym to eng           FIFO, Gray pointers, depth 8, each pointer bit
                              through ``cx_sync``
errors, sym to eng            hold register, copied at the block start
                              (qualified by the FIFO's synchronizer)
replicas, eng to sym          ping-pong halves, read after the written flag
                              (``cx_sync``) has changed
late events, sym to eng       one toggle per pair through ``cx_sync``
register port, reg to eng     four-phase request and acknowledge, each level
                              through ``cx_sync``; address and data held by
                              the host
resets                        see below
============================  ==================================================

Resets
------

Each reset pin acts first on the domains that receive from its domain, and
only then on its own domain. This keeps every crossing quiet while either of
its sides changes state without a clock.

* Each reset pin is synchronized into its own domain by ``cx_reset_sync``: two
  synchronizer stages and a delay line. The domain's internal reset asserts
  and releases on its own clock, after the delay. In test mode the pin drives
  the internal reset directly.
* Each domain D has an ``up`` flag, set when D has left reset (for the engine,
  when every partition has cleared its store, 40 engine edges after the pin
  rises). The flag also drops 3 edges after D's own pin is seen low, and
  stays low through the reset, or for the delay plus 4 cycles when the pin
  pulse is too short to reach the reset. Receivers then never unblock before
  a short reset pulse has landed.
* Every domain R that receives from D holds a ``blocked`` level: set when the
  pin of D, synchronized into R, is low, or when D's ``up`` flag, synchronized
  into R, is low. While blocked, R clears its receiving side of every
  crossing from D and takes no transfer from it.

=========  ==============  ==========================  ================
Domain     Delay stages    Receivers                   Blocked after
=========  ==============  ==========================  ================
engine     2 + 20 cycles   symbol side, register side  at most 3 periods
                           (160 ns)                    of ``clk_reg``
symbol     2 + 4 cycles    engine (48 ns)              3 engine cycles
register   2 + 1 cycles    engine (120 ns)             3 engine cycles
=========  ==============  ==========================  ================

The delay of each domain is longer than the time its slowest receiver takes
to block, so no receiver sees a pointer, flag or level jump as a transfer.
What each reset loses and shows at the ports is specified in the interface
specification, section Resets.

Scan and clock gating
---------------------

Every flop is on a scan chain. Chains stay within one clock domain and none
ends on a synchronizer's first stage. Each partition has four chains that
reach the top's scan ports; the top adds one chain for each of its three
domains. Scan shift runs every clock at 25 MHz with ``scan_en`` high.

Clock gates (``cx_clock_gate``, the kit's ``sg13g2_slgcp_1`` with its test
enable from ``scan_en`` or ``test_mode``) gate the staging register and
history (enable: a word or a start), the accumulators and output register,
the ping-pong halves, the error hold registers and the register file.

Floorplan
=========

First sizes
-----------

Utilization is taken over the whole block: the standard cells of both levels
and the 16 macros over the die's core area, 52% at the start. The plan's
first sizes started from 77,000 cells at about 22 um2 a cell. The trial
synthesis (runs record, trial synthesis) gave 34,728 cells of 505,956 um2 in
each partition and 199,139 um2 in the top's own logic, without the buffers
that ABC inserts:

.. code-block:: text

   partitions  4 x 505,956 um2          = 2,023,824 um2
   top                                  =   199,139 um2
   macros      16 x 52,620.88 um2       =   841,934 um2
   core        3,064,897 / 0.52         = 5,894,033 um2
   4:1         width 4,855 um, height 1,214 um

The partition, at 57% inside, takes 1,171.2 x 1,081.08 um, a whole number
of sites (0.48 um) and rows (3.78 um). The strips and channels around four
of them give a die of about 4,875 x 1,232 um.

============  ===============  ====================================================
Region        Size (um)        Contents
============  ===============  ====================================================
die           4,875 x 1,232    4:1
``cx_pair``   1,171.2 x        four in a row, 20.16 um channels
              1,081.08
north strip   41.58 high       symbol input register and FIFO at the centre,
                               the 14-bit bus both ways, block sequencer
south strip   102.06 high      below each partition: its error crossing,
                               ping-pong buffer, output register and the
                               symbol-side block counter copy
west end      120 wide         register port, handshake, register file
============  ===============  ====================================================

RTL freeze
----------

The RTL is frozen at commit e371a59. The outline is fixed with it, from the
52% utilization above: a core of 5,894,033 um2, 4,855 x 1,214 um at 4:1.
The die as laid out is 4,875 x 1,232 um, since the partitions, channels and
strips are whole numbers of sites and rows.

Partition
---------

The macros are 702.83 um wide and 74.87 um high, cannot be rotated, and have
all pins on their lower edge. They sit flush with the west edge in two facing
pairs: macro 0 at the north edge (R0, pins down), macros 1 and 2 back to back
across the middle (1 in MX with pins up, 2 in R0 with pins down), and macro 3
at the south edge (MX, pins up). The upper band, between macros 0 and 1,
holds lanes 0 to 3 of all columns. The lower band, between macros 2 and 3,
holds lanes 4 to 7. The column east of the macros (about 350 um) holds the
staging register, window and update history in its upper half, and the final
sums, accumulators and output register in its lower half near the south
pins. Symbols and the block start enter at the north edge. Errors, settings
and replicas use the south edge.

The macros block Metal1 to Metal4 and Metal5 runs horizontally over them, so
no net can cross macros 1 and 2 from one band to the other. Every net with
loads on both sides of them is split at the band mouths, with a buffer in
the column for the far side, and the column's first 60 um beside the middle
macros holds no cells, which leaves its tracks to the nets between the upper
band and the south half of the column.

Routing layers
--------------

Partitions route signals on Metal1 to Metal5 with their grid on Metal5 (over
the macros, crossing their Metal4 supply pins) and TopMetal1. The top routes
signals up to TopMetal1 and its power on TopMetal2, joined to the partitions'
TopMetal1 pins. The static IR-drop limit of 3% per rail is split into 1.5% in
the partition and 1.4% at the top.

Clock trees
-----------

In the partition the tree builder clusters at most eight sinks a leaf, as
the kit's fanout limit requires, and buffers every 100 um. The macros' clock
pins are taken off the tree and fed from the row register's branch, through
one buffer at each band mouth and one beside each macro, so that a macro is
never clocked long after its row register. Tree nets with sinks on both
sides of the middle macros are split at the band mouths like signal nets.
Two steps then balance what the splits and the gated trees leave:

* a split buffer whose loads arrive later than their siblings is hung
  higher up its tree, by its lateness;
* a clock gate whose registers arrive, at the middle of their spread, more
  than 0.15 ns after the mean of every register is hung higher up the
  ungated tree by that amount. The write gate of the update block, whose
  own tree is nine levels deep, and the four copy gates of the upper band
  move this way.

The top splits ``clk_eng`` and ``clk_sym`` into a north and a south tree,
each inside its strip with a root of its own, because the partitions leave
no horizontal layer across the middle of the strip. The earlier region gets
buffers ahead of its root until the mean arrivals of both regions match.
Each partition's clock pin is a sink whose insertion delay is the tree
latency in its timing view (about 1.3 ns at the slow corner), so the top
clocks the partitions that much earlier than its own flops.

In the 41.6 um north strip the tree builder leaves some leaf buffers far
from their registers, up to 1.47 mm. Every register or clock gate more than
150 um from the buffer that drives it is therefore moved behind one more
buffer at the centre of its group (129 buffers on 99 nets), which keeps the
top's clock slew at 122.0 ps against the 150 ps limit.

The partitions' timing views hold single values written for a sharp edge
at each input pin. Each partition's clock pin is therefore driven by an
``sg13g2_buf_16`` beside it, and each data input by an ``sg13g2_buf_4``,
so that the long wire of the tree or the bus ends at a driver of the top
and the pin sees only its own load. Release 1.0 had no such drivers: its
tree reached ``u_pair_b/clk_eng`` with 0.94 ns of slew at the slow corner,
and the top repaired hold into the partitions with 0.15 ns more margin than
elsewhere instead.

At the closed layouts (partition built at b99074c, top at 6c58940):

==========================  ==================  ==================
Figure                      ``cx_pair``         ``ceroxylon``
==========================  ==================  ==================
Cells, without fill         43,316              16,929
Cell area (um2)             666,621             317,700
Utilization of the core     70.0%               90.3% with the
                                                partitions
Mean clk_eng latency, slow  2.355 ns from the   2.661 ns; 3.863 ns
                            partition's pin     over the registers
                                                of both levels
==========================  ==================  ==================

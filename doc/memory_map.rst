==========
Memory map
==========

Each ``cx_pair`` keeps its 128 coefficients of 16 bits in four two-port
``RM_IHPSG13_2P_64x32_c2`` macros (64 words of 32 bits), each behind the
wrapper ``cx_sram_2p64x32``, so the block holds sixteen. A coefficient row
of 128 bits is eight lanes of 16 bits. Row r sits at address r of all four
macros, and macro k holds lanes 2k and 2k+1 of every row. Port A only reads
and port B only writes, both on ``clk_eng``.

The map below is derived from the RTL (``cx_pkg``, ``cx_sram_2p64x32``,
``cx_pair_store``, ``cx_pair_sequencer``, ``cx_pair_update`` and
``cx_pair_select``) and compared with the specification (Ceroxylon-EC
specification and plan, sections Engine pipeline and Memory map). The two
agree. Placements are read from the partition's routed layout
(``build/flow/cx_pair/final.def``, flow at commit b99074c).

Instances
=========

Instance names are those of the partition's netlist. In the top's netlist
``cx_pair`` is a hardened block, so the full path of a macro is the
partition instance followed by the name below (for example
``u_pair_c/u_store/g_macro[2].u_macro/u_sram``). Origins are the lower-left
corner in the partition, in um.

.. list-table::
   :header-rows: 1

   * - Instance in ``cx_pair``
     - Lanes
     - Bits 15:0
     - Bits 31:16
     - Origin
     - Orientation
   * - ``u_store/g_macro[0].u_macro/u_sram``
     - 0, 1
     - lane 0
     - lane 1
     - (1.92, 1002.43)
     - R0, north edge, pins down
   * - ``u_store/g_macro[1].u_macro/u_sram``
     - 2, 3
     - lane 2
     - lane 3
     - (1.92, 542.43)
     - MX, pins up
   * - ``u_store/g_macro[2].u_macro/u_sram``
     - 4, 5
     - lane 4
     - lane 5
     - (1.92, 463.78)
     - R0, pins down
   * - ``u_store/g_macro[3].u_macro/u_sram``
     - 6, 7
     - lane 6
     - lane 7
     - (1.92, 3.78)
     - MX, south edge, pins up

Bit b of lane 2k is ``A_DOUT[b]`` and ``B_DIN[b]`` of macro k, and bit b of
lane 2k+1 is ``A_DOUT[16+b]`` and ``B_DIN[16+b]``. In the RTL this is the
slice ``[2*k+1:2*k]`` of the packed lane arrays ``read_data`` and
``write_data`` in ``cx_pair_store``.

Rows and lanes
==============

Lane l of row r holds tap 8r + l of the echo filter for r < 10. The NEXT
filters take two rows each, and lane l of their second row holds tap 8 + l.
Below, e is the 80-tap echo filter on the partition's own pair, and c1, c2
and c3 are the 16-tap NEXT filters on pairs p+1, p+2 and p+3 (modulo 4).
Each cell gives the coefficient in bits 15:0, then the one in bits 31:16.

.. list-table::
   :header-rows: 1

   * - Address
     - Macro 0
     - Macro 1
     - Macro 2
     - Macro 3
   * - 0
     - e[0], e[1]
     - e[2], e[3]
     - e[4], e[5]
     - e[6], e[7]
   * - 1
     - e[8], e[9]
     - e[10], e[11]
     - e[12], e[13]
     - e[14], e[15]
   * - 2
     - e[16], e[17]
     - e[18], e[19]
     - e[20], e[21]
     - e[22], e[23]
   * - 3
     - e[24], e[25]
     - e[26], e[27]
     - e[28], e[29]
     - e[30], e[31]
   * - 4
     - e[32], e[33]
     - e[34], e[35]
     - e[36], e[37]
     - e[38], e[39]
   * - 5
     - e[40], e[41]
     - e[42], e[43]
     - e[44], e[45]
     - e[46], e[47]
   * - 6
     - e[48], e[49]
     - e[50], e[51]
     - e[52], e[53]
     - e[54], e[55]
   * - 7
     - e[56], e[57]
     - e[58], e[59]
     - e[60], e[61]
     - e[62], e[63]
   * - 8
     - e[64], e[65]
     - e[66], e[67]
     - e[68], e[69]
     - e[70], e[71]
   * - 9
     - e[72], e[73]
     - e[74], e[75]
     - e[76], e[77]
     - e[78], e[79]
   * - 10
     - c1[0], c1[1]
     - c1[2], c1[3]
     - c1[4], c1[5]
     - c1[6], c1[7]
   * - 11
     - c1[8], c1[9]
     - c1[10], c1[11]
     - c1[12], c1[13]
     - c1[14], c1[15]
   * - 12
     - c2[0], c2[1]
     - c2[2], c2[3]
     - c2[4], c2[5]
     - c2[6], c2[7]
   * - 13
     - c2[8], c2[9]
     - c2[10], c2[11]
     - c2[12], c2[13]
     - c2[14], c2[15]
   * - 14
     - c3[0], c3[1]
     - c3[2], c3[3]
     - c3[4], c3[5]
     - c3[6], c3[7]
   * - 15
     - c3[8], c3[9]
     - c3[10], c3[11]
     - c3[12], c3[13]
     - c3[14], c3[15]
   * - 16 to 63
     - unused
     - unused
     - unused
     - unused

The row boundaries come from ``ECHO_ROWS`` (10) and ``NEXT_ROWS`` (2) in
``cx_pkg``. ``cx_pair_select`` takes the symbols of rows 10 and 11 from the
history of pair p+1, rows 12 and 13 from p+2 and rows 14 and 15 from p+3.
The top hands each partition its own pair first on ``sym_word``, so the
pairs behind c1 to c3 are these:

=============  ==========  =====  =====  =====
Partition      Own pair    c1     c2     c3
=============  ==========  =====  =====  =====
``u_pair_a``   a           b      c      d
``u_pair_b``   b           c      d      a
``u_pair_c``   c           d      a      b
``u_pair_d``   d           a      b      c
=============  ==========  =====  =====  =====

Ports
=====

Both ports of every macro run on the partition's ``clk_eng``, ungated.

.. list-table::
   :header-rows: 1

   * - Pin
     - Driven by
     - Note
   * - ``A_CLK``, ``B_CLK``
     - ``clk_eng``
     -
   * - ``A_MEN``
     - ``read_valid`` (``cx_pair_sequencer``)
     - high in the 16 read cycles of a block
   * - ``A_ADDR[3:0]``
     - ``read_row`` (``cx_pair_sequencer``)
     - ``A_ADDR[5:4]`` tied low
   * - ``A_REN``, ``A_WEN``
     - tied high, tied low
     - port A only reads
   * - ``A_DIN``
     - tied low
     -
   * - ``A_DOUT``
     - row register ``row_data`` (``cx_pair_store``)
     - its only load, clock enabled by ``s1_valid``
   * - ``B_MEN``
     - ``write_enable`` (``cx_pair_sequencer``)
     - high in the 16 writeback cycles and the store clear
   * - ``B_ADDR[3:0]``
     - ``write_row`` (``cx_pair_sequencer``)
     - ``B_ADDR[5:4]`` tied low
   * - ``B_WEN``, ``B_REN``
     - tied high, tied low
     - port B only writes
   * - ``B_DIN``
     - ``write_data`` (``cx_pair_update``)
     -
   * - ``B_DOUT``
     - unconnected
     -
   * - ``A_DLY``, ``B_DLY``
     - tied high
     - as the kit's datasheet requires

Schedule
========

Cycles are counted as in the specification, from the cycle after the
partition samples ``blk_start``. Row r of a block moves through the store as
follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Store activity
     - RTL signal
   * - r
     - address r on port A, sampled by the macro at the end of the cycle
     - ``read_valid`` and ``read_row``, set by ``blk_start`` and counted up
       each cycle
   * - r+1
     - ``A_DOUT`` settles and the row register takes it at the end of the
       cycle
     - ``s1_valid`` (``row_load``)
   * - r+2 to r+4
     - update pipeline, ``write_data`` loaded at the end of r+4
     - ``s2_valid`` (``coef_load``), ``s3_valid`` (``step_load``),
       ``s4_valid`` (``write_load``)
   * - r+5
     - address r and the new row on port B, written at the end of the cycle
     - ``write_enable`` and ``write_row``, registered from ``s4_valid``,
       ``s4_freeze`` and ``s4_row``

Port A is busy in cycles 0 to 15 and port B in cycles 5 to 20 of every
block. ``write_enable`` and ``write_row`` are a fixed delay of
``read_valid`` and ``read_row`` through ``s1`` to ``s4``, with no stall or
hold anywhere in ``cx_pair_sequencer``. A writeback therefore happens in
cycle r+5 or not at all, and it is left out only when the block is frozen
(``s4_freeze``) or an engine reset ends the block.

Block starts are 16 periods of 8 ns apart, 17.6 engine cycles on average,
so they come 17 or 18 cycles apart. ``cx_block_sequencer`` holds a start
until at least 16 cycles after the previous one (its counter ``gap`` and
the assertion beside it). At 17-cycle spacing each port works in 16 of
every 17 cycles. With block n starting in cycle 0:

=========  ======================  ==================================
Cycle      Port A reads            Port B writes
=========  ======================  ==================================
0 to 3     rows 0 to 3 of n        rows 12 to 15 of n-1
4          row 4 of n              idle
5 to 15    rows 5 to 15 of n       rows 0 to 10 of n
16         idle                    row 11 of n
=========  ======================  ==================================

At 16-cycle spacing neither port has an idle cycle, and port B writes rows
11 to 15 of the previous block while port A reads rows 0 to 4.

Reads and writebacks
--------------------

A read and a writeback cannot compete for one port, because each port does
one kind of access only. Port A has ``A_WEN`` tied low and ``A_REN`` tied
high, and port B has ``B_WEN`` tied high and ``B_REN`` tied low. Both are
hard-wired in ``cx_sram_2p64x32`` and appear as tie cells in the netlist.

The two ports of one macro also never address the same row in one cycle.
Within a block the read in cycle c is row c and the writeback is row c-5.
Against the previous block the writeback is row c+11, c+12 or c+13 at
16, 17 or 18-cycle spacing. A row is written 11 or more cycles before the
next block reads it, so every read sees the latest writeback and the
behaviour of the macro for a read and a write of one address in one cycle is
not relied on. The assertion in ``cx_pair_sequencer`` checks in simulation
that no read meets a pending write of the same row in ``s1`` to ``s4`` or
on port B.

Store clear and unused addresses
================================

Rows 0 to 15 are written with zero after every engine reset. While
``clear_active`` is set, ``write_enable`` is high and ``write_row`` follows
``clear_row`` from 0 to 15 in the 16 cycles after the partition's reset
ends. ``write_data`` keeps its reset value of zero through the clear,
because it only loads with ``s4_valid``. ``ready`` rises on the clock edge
that writes row 15, and no block can start before the top has seen
``ready`` from all four partitions. Port A is idle during the clear.

Addresses 16 to 63 of every macro are never read or written. Both address
ports carry ``{2'b00, row}``, so the tie cells on bits 5:4 keep every
access, scan shift included, inside rows 0 to 15. The macro has no reset
pin, and nothing resets or initialises the unused words. They hold whatever
the bit cells settle to at power-up, and since they are never read, their
contents cannot reach any output.

Note that rows 0 to 15 can be written during scan shift, because
``write_enable``, ``write_row`` and ``write_data`` are scan flops and
``clk_eng`` keeps running. An engine reset with ``test_mode`` low after
any scan test clears them again before functional use.

Withdrawn shape
===============

No instance of the withdrawn two-port 256x32 macro
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) is in any netlist of the block, as
these checks show:

* ``scripts/check_withdrawn_macro.py`` fails on any instance of that
  macro in the netlists that it is given. ``make check-scripts``, part of
  ``make ci`` and of ``make signoff``, runs it on both synthesised netlists
  (``build/flow/cx_pair/synth.v`` and ``build/flow/ceroxylon/synth.v``),
  and the partition's flow check runs it on the partition's.
* It was run on both routed netlists:

  .. code-block:: text

     $ scripts/check_withdrawn_macro.py build/flow/cx_pair/final.v build/flow/ceroxylon/final.v
     PASS build/flow/cx_pair/final.v
     PASS build/flow/ceroxylon/final.v

  The partition's netlist holds exactly the four ``RM_IHPSG13_2P_64x32_c2``
  instances above, and the top's holds no SRAM of its own, only the four
  ``cx_pair`` instances.
* Sign-off's ``macros`` check names every kind of macro placed at its level. In
  the sign-off runs of both levels (``build/signoff/cx_pair/report.json``
  and ``build/signoff/ceroxylon/report.json``, on the layouts of commit
  b99074c) it names only ``RM_IHPSG13_2P_64x32_c2`` in the partition
  and only ``cx_pair`` at the top, with every item passing.
* The technology set-up (``flow/setup_kit.sh``) builds the run-time copy of
  the kit without any file of the withdrawn macro and stops if one remains,
  so no flow stage can read its views.

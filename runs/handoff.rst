=================
Hand-off views
=================

``make handoff`` writes the views that chip integration takes from both
levels. Each view is written from the level's final layout
(``build/flow/LEVEL/final.odb`` and ``final.gds``), and each corner or mode
gets an OpenROAD session of its own (``flow/handoff.mk``, scripts in
``flow/handoff/``). LEF, Liberty, SDC and the pin order of both neighbours
are then copied into ``handoff/`` of the repository, gzipped above 1 MB,
and ``handoff/MANIFEST.csv`` lists every file with its size and SHA-256.
Netlists, GDS and SPEF stay in ``build/handoff``. The target depends on
``cx_pair_gds``, ``cx_pair_views`` and ``ceroxylon_gds`` and ends with the
read-back and the pin order check below.

This record is a trial of the scripts, not the hand-off. It ran on the
current layouts, which are not closed: the layouts from the flow at
299d441, the same databases that sign-off read at aa83379. The commands
were those that ``make -n handoff`` prints with ``HANDOFF`` and
``HANDOFF_REPO`` pointed at ``build/handoff_try``, run one after another
with 4 threads. No flow target was made. The constraints were read from
the working tree as it stood during the trial, in which the top's
functional scan budget is zero.

Sources
=======

================================  ================================================================
File                              SHA-256
================================  ================================================================
build/flow/cx_pair/final.odb      da834b518bea20cd63baa10f38e9fd203b0c375b2c05096c3c738f939b2885a2
build/flow/cx_pair/final.gds      4cdc7a6178895291355cf122afa7bc51fa78dda13e3a78b4944082401f2392ca
build/flow/ceroxylon/final.odb    d7da886e0501a53364284b300370d07e2c0d76b770bdb342aadc97535880e087
build/flow/ceroxylon/final.gds    3a9e9885571e3cc39a6ae87c45791a001f478f570fc9aa1218573c303d2acdb1
================================  ================================================================

These are the inputs named in both levels' sign-off reports. The
partition's timing views in ``build/flow/cx_pair/views`` were written at
05:57, before the view stage read its wires through a SPEF (87809f4), so
the partition's Liberty of this trial carries no wire load.

Views
=====

The whole trial took 3 min 15 s. A corner's session, extraction included,
took about 25 s for the partition (43,187 nets) and 18 s for the top
(15,315 nets).

=======================  ==========================  ==========================  ==========
View                     cx_pair (bytes)             ceroxylon (bytes)           Kept in
=======================  ==========================  ==========================  ==========
GDS (copy)               55,028,618                  76,507,018                  build
LEF                      48,121                      35,188                      repository
Liberty slow, typ, fast  260,334, 260,330, 260,334   156,069, 156,063, 156,067   repository
Netlist, physical        13,518,942                  5,529,129                   build
Netlist, simulation      9,813,246                   2,788,876                   build
SPEF slow, typ, fast     45,212,385, 45,221,229,     16,264,589, 16,268,878,     build
                         45,238,295                  16,276,221
SDC func, shift          101,567, 101,834            77,679, 84,407              repository
Pin order north, south                               1,260, 5,047                repository
=======================  ==========================  ==========================  ==========

Notes on the views:

- Every file except the GDS opens with the tool, the script and the source
  database with its digest. The GDS is a byte copy of the streamed layout,
  so its source is named in the manifest, where both digests agree.
- The partition's LEF and Liberty are copies of its routed views, which
  the top's sign-off reads. The top's LEF comes from
  ``write_partition_lef`` of ``flow/partition_lef.tcl`` and obstructs
  Metal1 to TopMetal2 over the whole die.
- The top's timing model is written without the input drivers of
  ``constraints/ceroxylon.sdc``, which has no switch for views, so the
  session reads ``set_driving_cell`` as a no-op. With the drivers, 1,684
  values of the typical model differ, by up to 0.23 ns.
- The simulation netlists leave out 41,057 fill cells and 309 antenna
  diodes of the partition and 36,613 fill cells and 2,113 diodes of the
  top. The kit's decap cells are fill cells by their LEF class. No well
  tap or end cap is placed.
- Each SDC is ``write_sdc`` after the constraints were read with
  ``SIGNOFF_MODE`` set, so it holds that mode's case analysis on
  ``scan_en`` and ``test_mode``. Port budgets refer to the register clock
  pin that the constraints chose on this layout (``-reference_pin``), so
  the SDC fits this netlist only.
- No committed view is over 1 MB. The gzip path was tried once with the
  threshold lowered to 200 kB: the partition's three Liberty files were
  committed gzipped, and the read-back unpacked and read them.

Read-back
=========

``scripts/handoff/read_back.tcl`` loads the kit's LEF and Liberty and the
committed LEF and Liberty of both levels into a fresh session, links the
top's simulation netlist with the partition as a black box, and compares
the pins of each abstract with its Liberty cell at every corner and the
top's with its netlist. It then checks that every partition pin is on a
net and every net has a driver and a load, that the top's SDC of both
modes reads without a warning, and that every signal pin of each LEF carries a gate or
diffusion area. The failing case takes ``sym_word[5]`` out of the
partition's LEF (``tests/cases/handoff_drop_pin.py``). OpenROAD links that
netlist without a message and drops the connection, which is why the pin
and net checks exist.

========================  ====================  ===========================
Item                      Hand-off views        ``sym_word[5]`` removed
========================  ====================  ===========================
link                      pass                  pass
pins, cx_pair             pass at 3 corners     fail at 3 corners
pins, ceroxylon           pass (netlist and     pass
                          3 corners)
partition pins on nets    pass                  pass
nets with a driver        pass                  pass
nets with a load          pass                  fail, 4 nets
SDC func, shift           pass                  pass
antenna, cx_pair          fail, 266 of 266      fail, 265 of 265
antenna, ceroxylon        fail, 191 of 191      fail, 191 of 191
========================  ====================  ===========================

From the failing case::

    FAIL pins:cx_pair:slow: 1 only in the Liberty (sym_word[5])
    FAIL connections:loads: 4 nets without a load (net6497, net6616, net6626, net6642)
    read-back: FAIL, 6 item(s)

The read-back of the views themselves fails on the antenna figures alone::

    FAIL antenna:cx_pair: 266 of 266 signal pins without gate or diffusion area (blk_start, clk_eng, ...)
    FAIL antenna:ceroxylon: 191 of 191 signal pins without gate or diffusion area (clk_eng, clk_reg, ...)

``write_partition_lef`` does not yet write antenna figures, so
``make handoff`` stops at the read-back until it does.

The netlist against the GDS is the sign-off LVS of each level on the same
databases (``build/signoff/cx_pair/lvs``, ``build/signoff/ceroxylon/lvs``):
84,423 instances, 43,346 nets and 268 ports compared in the partition, and
53,106 instances, 15,401 nets and 193 ports at the top, both clean.

Pin order
=========

``scripts/pin_order/pin_order.tcl`` lists every signal port on the north
edge (transmit PCS) and on the south edge (receive equalizer) from west to
east, with the centre of its pin, its layer, its direction and the clock of
its input or output delay in the functional SDC. All pins are on Metal2.
The pin placer did not keep the bits in order, so the neighbours must take
the order from these files.

North edge, 16 ports between 2,238.24 and 2,636.64 um:

=====  ===============  ========  =========  =========
Index  Port             x (um)    Direction  Clock
=====  ===============  ========  =========  =========
1-3    tx_sym_a[0..2]   2,238.24  input      clk_sym
4-6    tx_sym_b[0..2]   2,241.12  input      clk_sym
7-9    tx_sym_d[0..2]   2,244.00  input      clk_sym
10     rst_eng_n        2,246.88  input      clk_eng
11     rst_sym_n        2,507.04  input      clk_sym
12-14  tx_sym_c[2..0]   2,527.20  input      clk_sym
15     clk_sym          2,635.68  input      clk_sym
16     clk_eng          2,636.64  input      clk_eng
=====  ===============  ========  =========  =========

Each group starts at the x given and steps 0.96 um. The resets are
asynchronous; their clock is the one that the constraints launch them at.

South edge, 88 ports, each pair's errors and replicas below its own
partition:

===========  =====  ======  =====================  =========
Group        Ports  Index   x (um)                 Direction
===========  =====  ======  =====================  =========
slc_err_a    8      1-8     174.24 to 324.96       input
replica_a    14     9-22    757.92 to 1,295.52     output
slc_err_b    8      23-30   1,316.64 to 1,323.36   input
replica_b    14     31-44   1,808.16 to 2,486.88   output
slc_err_c    8      45-52   2,508.00 to 2,514.72   input
replica_c    14     53-66   3,012.00 to 3,513.12   output
slc_err_d    8      67-74   3,699.36 to 3,706.08   input
replica_d    14     75-88   4,232.16 to 4,428.96   output
===========  =====  ======  =====================  =========

All of them are on ``clk_sym``.

``scripts/pin_order/check_pin_order.py`` compares each file with the
top's committed LEF: the same set of signal pins on that edge, position
within 1 nm, layer and direction, and the order from west to east. Both
files pass (16 and 88 ports). With the names of ``tx_sym_a[0]`` and
``tx_sym_a[1]`` exchanged (``tests/cases/pin_order_swap.py``) it fails::

    FAIL .../pin_order_north.csv: tx_sym_a[1] at (2238.240, 1231.920), LEF (2239.200, 1231.920)
    FAIL .../pin_order_north.csv: tx_sym_a[0] at (2239.200, 1231.920), LEF (2238.240, 1231.920)

The check runs in 0.2 s and needs no layout, only the committed files. It
is run by ``make pin-order-check``, which ``make handoff`` calls.

Open
====

- Both abstracts lack antenna figures, so the read-back fails.
- The partition's views of this trial predate the wire loads. The final
  run rewrites them through ``cx_pair_views``.
- The timing models declare VDD and VSS as plain input pins, not as
  supply pins. The read-back matches supply pins by name only.
- Cells and nets named after a module's net
  (``clkbuf_4_0__f_u_reg_file/status_clk``) are not found when the SPEF is
  read back (STA-1648 and STA-1650, 1,619 messages in the top's slow
  session), as in the final stage's own log.
- Only the top's simulation netlist was linked and only the top's SDC
  read. The physical netlists, the partition's netlist and the
  partition's SDC were not read back.
- The pin order check is not part of ``check-scripts`` while
  ``handoff/`` holds no committed views.

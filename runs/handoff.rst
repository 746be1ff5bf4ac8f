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

The run recorded here is ``make handoff`` in the repository at 18:00 UTC
on 2026-12-21, on the final layouts built by the flow at b99074c (partition
sizing with a setup margin, top port-hold stage). Every flow stage of both
levels was reported up to date, so no layout was rebuilt, and the sessions
ran with 4 threads. The console log is ``build/handoff.log`` and the
sessions' logs are in ``build/handoff/cx_pair/logs`` and
``build/handoff/ceroxylon/logs``. The run ended with ``exit 0``.

Since release 1.0
=================

``make handoff`` ran again at 23:27 UTC on 2026-12-21 on main's layouts:
the partition of b99074c, whose routed views now carry the derates, and
the top rebuilt at 6c58940. It took about 1.5 min and ended with the
read-back and the pin-order check passing and failing on their bad inputs
as below. Against release 1.0 the partition's three Liberty files changed
in their input setup and hold values only, the top's LEF, Liberty and SDC
were written from the new top database (SHA-256 8d6b1909...), and the pin
order files changed only in that digest in their header: no pin moved.
The manifest now names those sources. The rest of this record is the run
on the 1.0 layouts.

Sources
=======

================================  ================================================================
File                              SHA-256
================================  ================================================================
build/flow/cx_pair/final.odb      b5e9b7668e54a834426def8357c7b332769b6523811c7fdb40a11416287a79e5
build/flow/cx_pair/final.gds      2c5a30af7fe163a472cffb40479d4f62895131b60f5258d3f6ac15e2798cce28
build/flow/ceroxylon/final.odb    18ac3586fca1e4cb09ffd4d0688cc594aca14a3f727c26697fcbfb40e33d51c6
build/flow/ceroxylon/final.gds    961e70649927f5b9f3cc44384ea834d9abbb9c452a00572e01960abe5b41b802
================================  ================================================================

The digests were computed again with ``sha256sum`` and agree with the
manifest and with the headers of the views. The partition's pair is the
one named in the inputs of its sign-off run
(``build/signoff/cx_pair/report.json``). The top's sign-off run had not
written its report when this record was made, but its copy of the top
database (``build/signoff/ceroxylon/layout/final.odb``) has the digest
above. The partition's timing views in ``build/flow/cx_pair/views`` were
written from the same database at 17:28 and 17:29 by the view stage, which
reads its wires through a SPEF.

Views
=====

The whole run took 2 min 20 s (``real 2m19.608s``). Judged by the times of
the files written, a corner's session, extraction included, took 18 to
19 s for the partition (43,104 nets extracted) and 12 to 15 s for the top
(15,440 nets). The sessions' logs hold no warning or error.

=======================  ==========================  ==========================  ==========
View                     cx_pair (bytes)             ceroxylon (bytes)           Kept in
=======================  ==========================  ==========================  ==========
GDS (copy)               55,091,400                  76,595,136                  build
LEF                      55,864                      41,017                      repository
Liberty slow, typ, fast  260,333, 260,329, 260,333   151,487, 151,470, 151,474   repository
Netlist, physical        13,493,409                  5,521,478                   build
Netlist, simulation      9,785,921                   2,796,774                   build
SPEF slow, typ, fast     45,147,559, 45,156,510,     16,300,513, 16,304,761,     build
                         45,173,875                  16,311,649
SDC func, shift          104,217, 104,484            84,869, 83,356              repository
Pin order north, south                               1,250, 5,037                repository
=======================  ==========================  ==========================  ==========

Notes on the views:

- Every file except the GDS opens with the tool, the script and the source
  database with its digest. The GDS is a byte copy of the streamed layout,
  so its source is named in the manifest, where both digests agree. The
  copies in ``handoff/`` are byte for byte those in ``build/handoff``.
- The partition's LEF and Liberty are copies of its routed views, which
  the top's sign-off reads. The top's LEF comes from
  ``write_partition_lef`` of ``flow/partition_lef.tcl`` and obstructs
  Metal1 to TopMetal2 over the whole die (4,874.88 by 1,232.28 um).
- The top's timing model is written without the input drivers of
  ``constraints/ceroxylon.sdc`` (``set_driving_cell`` with ``sg13g2_buf_4``
  on every input), which has no switch for views. The session reads
  ``set_driving_cell`` as a no-op, and the header of each of the top's three
  Liberty files says "without input drivers". How far the model moves with
  the drivers was not measured on these layouts.
- The simulation netlists leave out the cells below. The instances of
  each cell were counted in the physical netlists. None of these cells is
  in the simulation netlists, and the difference in instance count
  (84,391 less 42,968 in the partition, 52,917 less 14,505 at the top)
  equals each level's total. The header of each simulation netlist lists
  the same counts.

  =====================  =========  ==========
  Cell                   cx_pair    ceroxylon
  =====================  =========  ==========
  sg13g2_fill_1          9,978      4,560
  sg13g2_fill_2          9,323      4,295
  sg13g2_fill_4          5,995      3,415
  sg13g2_fill_8          15,775     24,090
  Fill cells in all      41,071     36,360
  sg13g2_antennanp       352        2,052
  =====================  =========  ==========

  The kit's decap cells are fill cells by their LEF class, but neither
  layout has one. No well tap or end cap is placed.
- Each SDC is ``write_sdc`` after the constraints were read with
  ``SIGNOFF_MODE`` set, so it holds that mode's case analysis on
  ``scan_en`` and ``test_mode`` (0 in func, 1 in shift). Port delays of
  both levels refer to the clock pin of a register that the constraints
  chose on this layout (``-reference_pin``), so each SDC fits its own
  netlist only.
- No committed view is over 1 MB (the largest is 260,333 bytes), so
  nothing was gzipped and the gzip path was not used in this run.

Read-back
=========

``scripts/handoff/read_back.tcl`` loads the kit's LEF and Liberty and the
committed LEF and Liberty of both levels into a fresh session, links the
top's simulation netlist with the partition as a black box, and compares
the pins of each abstract with its Liberty cell at every corner and the
top's with its netlist. It then checks that every partition pin is on a
net and every net has a driver and a load, that the top's SDC of both
modes reads without a warning, and that every signal pin of each LEF
carries a gate or diffusion area. The failing case takes ``sym_word[5]``
out of the partition's LEF (``tests/cases/handoff_drop_pin.py``). OpenROAD
links that netlist without a message and drops the connection, which is
why the pin and net checks exist.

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
antenna, cx_pair          pass                  pass
antenna, ceroxylon        pass                  pass
========================  ====================  ===========================

The read-back of the views ends with ``read-back: PASS``. It prints no
count for the antenna items, so the LEFs were counted by the same rule: all
266 signal pins of the partition and all 191 of the top carry a gate or
diffusion area. From the failing case (``build/handoff/read_back_dropped_pin.log``)::

    FAIL pins:cx_pair:slow: 1 only in the Liberty (sym_word[5])
    FAIL pins:cx_pair:typ: 1 only in the Liberty (sym_word[5])
    FAIL pins:cx_pair:fast: 1 only in the Liberty (sym_word[5])
    FAIL connections:loads: 4 nets without a load (net6434, net6449, net6465, net6467)
    read-back: FAIL, 4 item(s)

The read-back does not compare the netlists with the GDS. That is done by
sign-off's LVS of each level, which compares the netlist with the GDS. In
the partition's whole sign-off run on the same layout
(``build/signoff/cx_pair/report.json``, check ``lvs``) it passed, with
84,391 instances, 43,257 nets and 268 ports compared, 0 opens and
0 shorts. The instance count equals that of the hand-off physical
netlist. The top's whole sign-off run on its layout
(``build/signoff/ceroxylon/report.json``) passed LVS too, with 52,917
instances, 15,526 nets and 193 ports compared, 0 opens and 0 shorts, and
52,917 is the instance count of the top's hand-off physical netlist.

Pin order
=========

``scripts/pin_order/pin_order.tcl`` lists every signal port on the north
edge (transmit PCS) and on the south edge (receive equalizer) from west to
east, with the centre of its pin, its layer, its direction and the clock of
its input or output delay in the functional SDC. All pins are on Metal2,
at y = 1,231.92 um on the north edge and 0.36 um on the south edge. The pin
placer did not keep the bits in order, so the neighbours must take the
order from these files.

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
asynchronous, and their clock is the one that the constraints launch them
at.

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
files pass::

    PASS .../pin_order_north.csv: 16 ports on the north edge match .../ceroxylon.lef
    PASS .../pin_order_south.csv: 88 ports on the south edge match .../ceroxylon.lef

With the names of ``tx_sym_a[0]`` and ``tx_sym_a[1]`` exchanged
(``tests/cases/pin_order_swap.py``) it fails
(``build/handoff/pin_order_swapped.log``)::

    FAIL .../pin_order_north.csv: tx_sym_a[1] at (2238.240, 1231.920), LEF (2239.200, 1231.920)
    FAIL .../pin_order_north.csv: tx_sym_a[0] at (2239.200, 1231.920), LEF (2238.240, 1231.920)

The check needs no layout, only the committed files. It is run by
``make pin-order-check``, which ``make handoff`` and ``make check-scripts``
call.

Open
====

- The timing models declare VDD and VSS as plain input pins, not as
  supply pins. The read-back matches supply pins by name only.
- Only the top's simulation netlist was linked and only the top's SDC
  read. The physical netlists, the partition's netlist, the partition's
  SDC and the SPEF files were not read back, and the hand-off GDS was
  checked only by its digest.
- The effect of leaving the input drivers out of the top's timing model
  was not measured on these layouts.

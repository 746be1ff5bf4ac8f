==============================
Writeback in the sustained run
==============================

The testbench counts the coefficient writeback at the pins of the 16 macros
and prints the four figures that the top's limits hold:
``writeback_rows_due``, ``writeback_rows``, ``writeback_deferred`` and
``writeback_dropped``. The runs below were made on the working tree at
c69bbd6, RTL unchanged.

Cause
=====

The first count used probes bound to ``cx_pair_sequencer`` and
``cx_sram_2p64x32``. It counted correctly, but the design check of sign-off
admits no testbench that reaches inside the design, so both levels failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/ceroxylon_tb.sv:1984 bind cx_pair_sequencer, tb/ceroxylon_tb.sv:1990 bind cx_sram_2p64x32

Fix
===

The probe now sits in the testbench's simulation model of
``RM_IHPSG13_2P_64x32_c2`` (``tb/models``), which both sign-off
configurations give as the macro's ``model``. It contains the PDK's own
model, copied by ``make sram-model`` to
``build/models/RM_IHPSG13_2P_64x32_c2_kit.v`` with the module renamed, and
reports each port A read and port B write to ``cx_sram_monitor_pkg`` in the
testbench. The schedule comes from the macros' own reads (a row read on edge
e is due at port B on edge e + 5), from the FREEZE values written through
the register port and from the engine resets that the testbench applied, as
the interface specification describes in section Writeback in the sustained
run. No design signal is read. The count now runs in all eleven runs, and
only ``workload`` prints the figures.

Sign-off
========

``make sram-model``, then
``signoff run signoff/ceroxylon.toml -j 4 --only lock,design,bench --out build/signoff/wb_bench``
and the same for ``signoff/cx_pair.toml`` (``build/signoff/wb_pair``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 50 s
   figures: ... bench_writeback_rows_due=70976 bench_writeback_rows=70976
            bench_writeback_deferred=0 bench_writeback_dropped=0 ...
   SIGNOFF PARTIAL ceroxylon (not signed off): 3 passed; not run: ...

``bench/inside`` reads "0 places where the bench reaches inside the design"
at both levels. The partition's run passed with the same figures (bench 14
of 14). The goals were checked by hand against the top's limits: 70,976 rows
due (at least 65,536), none missing, deferred or dropped.

The RTL simulation time of all runs together went from 8.8 s with the
bound probes to 10.3 s (``rtl_simulation_s``, top level).

Faults
======

Each fault is a case file appended after the testbench in signoff's own
bench build command (``build/signoff/wb_bench/bench/build.log.cmd``), built
under ``build/verif_wb``:

* ``writeback_drop_row.sv`` holds the port B enable of macro 1 in partition c
  low for row 3 of a block whose error sign is zero;
* ``writeback_late_row.sv`` writes row 15 of one block of partition b one
  cycle late, with its own data;
* ``writeback_frozen_write.sv`` writes one row of a frozen block of
  partition c on its due edge, with the coefficients already stored (run
  ``saturation``, which freezes pairs a and c);
* the short run is the good build with ``+blocks=400``.

=========================  ==========  ==========  ==========  ==========  ==========
Figure or line             good        drop row    late row    400 blocks  frozen
=========================  ==========  ==========  ==========  ==========  ==========
``writeback_rows_due``     70,976      70,976      70,976      30,016      23,824
``writeback_rows``         70,976      70,975      70,975      30,016      23,824
``writeback_deferred``     0           0           1           0           0
``writeback_dropped``      0           1           0           0           0
partial writes             0           1           0           0           0
stray writes               0           0           0           0           1
frozen rows                0           0           0           0           3,376
blocks bit-exact           1,108       1,108       1,108       468         425
bench                      PASS        FAIL        FAIL        FAIL        FAIL
goals missed               none        dropped,    deferred,   rows due    (not the
                                       missing     missing                 workload)
=========================  ==========  ==========  ==========  ==========  ==========

The frozen column comes from run ``saturation``, which prints no figures,
so its counts are those of the summary line. Every fault leaves the
replicas bit-exact, so only the count sees it:

.. code-block:: text

   writeback from engine edge 285, blocks started up to edge 19827: 70976 rows due, 70975 on time, 0 deferred,
     1 dropped, 0 not decided, 0 frozen, 1 partial writes, 0 partial reads, 0 stray writes
   ERROR 144471.000 ns: writeback: 70975 of 70976 rows on time, 0 deferred, 1 dropped

   writeback from engine edge 0, blocks started up to edge 7801: 23824 rows due, 23824 on time, 0 deferred,
     0 dropped, 64 not decided, 3376 frozen, 0 partial writes, 0 partial reads, 1 stray writes
   ERROR 57014.264 ns: writeback: 0 partial writes, 0 partial reads, 1 stray writes

Gate level
==========

``signoff run ... --only gatesim`` at both levels (``build/signoff/wb_gates_pair``
and ``build/signoff/wb_gates_top``) passed 22 of 22 items each: every run on
the synthesized and the final netlist, from three random starts and from
all ones. The partition's netlist stands in all four places there, with its
macros in the model above. The workload printed 70,976 rows due and on time
in all 16 of its runs. In the other runs, which count from time 0, a random
start leaves up to 10 rows undecided, read before the engine reset acts.

The final netlists of both levels were also simulated together, by adding
the partition's flattened netlist from the partition's run to signoff's
command for the top (``build/verif_wb/flat_both.cmd``). All eleven runs
passed from a random start, and the workload also from all ones, with the
same 70,976 rows.

Not run
=======

Mutants and coverage with the new testbench, the whole sign-off, and the
goals check of sign-off itself. The fault builds are not part of sign-off.

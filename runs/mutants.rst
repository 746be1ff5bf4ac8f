=================
Surviving mutants
=================

Sign-off's mutant check passes at both levels (partition 26 of 30 and 19
of 20 caught, top 28 of 30 and 19 of 20, whole runs on the b99074c
layouts), and eight mutants survive the testbench. A run of the check
alone on the same RTL (``signoff run signoff/NAME.toml --only mutants``,
22 Dec 2026, on an export of the same commit) gave the same figures and the same eight,
and its mutants.csv names each place. We looked for a bench test for
each, then proved the rest equivalent in the modes and resets that the
interface specification allows.

.. list-table::
   :header-rows: 1

   * - Level, survivor
     - Mutant, as sign-off names it
     - Why no functional test sees it
   * - partition 9, top 112
     - ``scan_en`` stuck at 0 in ``test_enable = scan_en | test_mode``
       of ``cx_pair`` (at the top, in ``u_pair_b``)
     - The integration notes (section Scan) define three modes:
       function with both low, capture with ``test_mode`` high and
       ``scan_en`` low, and shift with both high. The OR equals
       ``test_mode`` in all three.
   * - top 21
     - test enable held at 0 at the ping-pong half gate
       ``g_pair[0].u_replica.g_half[0].u_half_gate``
     - The test enable is already 0 in function. It differs only in
       capture and shift, whose replica values the specification does
       not define.
   * - partition 1
     - test enable inverted at the copy gate of ``u_upper``, group 1
     - In function the gate is then always open, so the group's copies
       load on every edge. The sum register loads only on the edge after
       a copy load, so the extra loads are never read.
   * - partition 18, 26
     - ``u_sequencer.s1_mu`` and ``s2_valid`` never reset
     - A reset pin is held low for at least four periods of every clock
       that it reaches (interface specification, section Resets), so the
       engine reset holds at least one ``clk_eng`` edge, and on it both
       registers load their reset values from inputs that are already in
       reset.
   * - partition 90
     - ``u_sequencer.coef_sat`` never reset
     - It differs at the pin only between the reset's assertion and the
       next edge, and its only reader, the top's status pipeline, is held
       in reset by the same reset.
   * - top 17
     - unused symbol codes made ``100`` instead of ``000`` in
       ``cx_symbol_input``
     - Inside the partitions ``100`` and ``000`` both mean no symbol: the
       filter adds nothing and the update takes no step for either. The
       bench's ``unused_codes`` run already drives these codes, and the
       mutant survives it.

Bench tests
===========

No bench test was found for any of the eight, so none was added.

* 9 and 112 differ only with ``scan_en`` high and ``test_mode`` low, which
  is no mode of the integration notes. The bench ties ``scan_en`` low.
* 21 and 1 differ only while the test enable is high. In capture every
  clock gate is open, so the staging register and history load on every
  edge and the replicas are not the function. The specification gives
  no replica values there, only that the pins reset their domains
  directly, which the ``regmap`` run checks and which neither mutant
  touches.
* 18, 26 and 90 differ only after a reset pulse that holds no
  ``clk_eng`` edge. Through the synchronizer every pulse that reaches
  the engine holds one. In test mode the pin resets the engine directly,
  but the minimum width of 160 ns still holds about 22 edges. The
  ``reset_eng`` run resets the engine in mid-traffic and the mutants
  survive it.
* 17 changes no value that any unit reads, as the proofs below show.

A scan shift test in the bench cannot reach 9, 21, 112 and 1 either,
because the RTL has no chains (``scan_out`` is tied low until the scan
stage stitches them). The scan-flush script exercises the chains of the
routed netlists, and passes at both levels.

Proofs
======

``make mutant-proofs`` runs ``verif/mutant_proofs/run.sh``, outside CI
and ``make signoff``, into build/verif/mutant_proofs. Each case builds a
miter of two copies of a harness around rtl/ (Yosys with read_slang, then
``clk2fflogic``), the gate side with the mutant's patch from
verif/mutant_proofs/mutants, and proves its output zero from a start of
zeros with ABC: ``&scorr`` merges the registers that are equal on both
sides, then ``pdr`` decides. pdr stops after 900 s. An undecided proof,
a time-out, a patch that does not apply or leaves rtl/ unchanged, and a
miter with undriven bits all fail the run.

The harnesses are:

* ``pair_context``: the partition behind the top's reset synchronizer
  (``cx_reset_sync``, 20 stages), its input flops and the top's status
  flop on ``coef_sat``, on one clock. Every partition input is free in
  every cycle, and the mode pins are either held low (function) or free
  with ``scan_en`` high only while ``test_mode`` is high.
* ``replica_context``: one pair's ``cx_replica_align`` with the top's
  ``scan_en | test_mode`` in front, both clocks and resets free.
* ``symbol_path``: the top's symbol input register, FIFO, block
  sequencer and the first bus stage, both clocks free.

Some cases cut out the units that a mutant cannot reach. A cut unit's
inputs become compared outputs and its outputs shared free inputs, so the
proof holds for the unit as it is. The column sums of the filter array
are cut too, and their inputs, the group copies, are compared only while
the half sums load them.

Top 17 is split in two. On the symbol path the mutant's bus, with
``100`` shown as ``000``, equals the design's. In the partition the
design with code ``100`` made ``000`` at its input equals the design
with the code as it is, so the partition treats ``100`` as ``000``
wherever it appears. Together they cover the top. The partition case
also compares every register that holds symbols with ``100`` made
``000``, which gives pdr its invariant. Without this view pdr was still
at frame 92 after 355 s, and the run was stopped.

Each case that needs a counterexample takes one assumption away and
shows that the harness sees the mutant once it can act. The two controls
are real mutations that the top 17 cases must tell from the design: the
unused codes made ``001``, and ``001`` against ``000`` at the partition.

Results of ``make mutant-proofs`` on 22 Dec 2026 (22:48 UTC, RTL and
testbench of 95e2dc5, equal to b99074c's), three cases at a time on three
cores. Time is the case's wall time, Yosys included. Flops are those of
the miter before and after ``&scorr``.

======================  ===========================================  ==============  ========  ==========
Survivor                Case                                         Result          Time (s)  Flops
======================  ===========================================  ==============  ========  ==========
partition 9, top 112    function, capture and shift                  proved          53        21507, 0
top 21                  function                                     proved          1         1291, 0
top 21                  capture and shift allowed                    counterexample  1         1291, 1005
partition 1             function                                     proved          5         6004, 297
partition 1             capture and shift allowed                    counterexample  5         6005, 298
partition 18            reset through the synchronizer               proved          1         397, 76
partition 18            reset straight from the pin                  counterexample  1         351, 53
partition 26            reset through the synchronizer               proved          95        6004, 4015
partition 26            reset straight from the pin                  counterexample  16        5958, 3991
partition 90            reset through the synchronizer               proved          1         397, 76
partition 90            reset straight from the pin                  counterexample  1         351, 53
top 17                  symbol path, ``100`` shown as ``000``        proved          17        761, 461
top 17                  partition, ``100`` made ``000``              proved          188       9435, 3878
control                 symbol path, unused codes made ``001``       counterexample  2         761, 461
control                 partition, ``001`` made ``000``              counterexample  14        9435, 3942
======================  ===========================================  ==============  ========  ==========

pdr took 171 s of the 188 for top 17's partition case and 90 s of the 95
for 26. All eight survivors are proved, 21 and 112 among them, which the
earlier attempts had left without a verdict within 20 s. The run ends::

   mutant-proofs: 15 cases as needed
   MUTANT PROOFS PASS

The run was seen to fail twice on the same day:

* With an equivalent control, ``make mutant-proofs
  MUTANT_PROOFS_OPTIONS="--control-patch
  tests/cases/mutant_proofs_equivalent_control.patch"`` (the unused codes
  written ``3'b000`` instead of ``'0``), the symbol path's control was
  proved, and the run ended ``1 of 14 cases without the result that they
  need`` and ``MUTANT PROOFS FAIL``, with make's exit status 2.
* With pdr cut to 5 s (``MUTANT_PROOFS_OPTIONS="--seconds 5 --only
  unused_code_pair,s2_valid_no_reset"``), both proofs ended
  ``undecided: pdr stopped after 5 s`` and the run failed.

What the proofs leave out
=========================

* The patches are copies of rtl/ changed by hand to match sign-off's
  description of each mutant, not sign-off's own mutated netlist. The
  top 17 patch changes the constant for all four pairs, where sign-off's
  mutant changes one multiplexer of one pair. The pairs' symbols never
  mix on the path, so each pair's own change is covered.
* Both sides start from zeros, as in sign-off's own proof. A mutant that
  starts from another power-up state than the design is not covered.
  After any reset that holds an edge the mutated registers of 18, 26 and
  90 hold their reset values, so this matters only before the first
  reset.
* The proofs of 18, 26 and 90 are made in function only. In capture and
  shift the pin resets the engine directly, and the harness would allow
  a pulse between two edges, which the minimum reset width rules out.
* The pair harness stops at the partition's ports and the top's status
  flop. The rest of the top is taken on the argument above, not proved.

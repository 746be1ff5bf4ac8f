=================
Surviving mutants
=================

Sign-off's mutant check passes at both levels (partition 26 of 30 and 19
of 20 caught, top 28 of 30 and 19 of 20, whole runs on the b99074c
layouts), and eight mutants survive the testbench. Each was examined for a
test that the interface specification supports. None was found, because
each one changes nothing that a port shows in any mode or reset that the
specification allows.

.. list-table::
   :header-rows: 1

   * - Level, survivor
     - Mutant
     - Why no functional test sees it
   * - partition 9, top 112
     - ``scan_en`` stuck at 0 in ``scan_en | test_mode`` at a copy gate's
       test enable
     - The integration notes (section Scan) define three
       modes: function with both low, capture with ``test_mode`` high and
       ``scan_en`` low, and shift with both high. The OR equals
       ``test_mode`` in all three.
   * - top 21
     - a half gate's test enable held at 0
     - The test enable is already 0 in function. It differs only in
       capture and shift, whose port values the specification does not
       define.
   * - partition 1
     - a copy gate's test enable inverted (``u_upper``, group 1)
     - In function the gate is then always open, so the group's copies
       load on every edge. The sum register loads only on the edge after a
       copy load, so the extra loads are never read.
   * - partition 18, 26
     - ``u_sequencer.s1_mu`` and ``s2_valid`` never reset
     - A reset pin is held low for at least four periods of every clock
       that it reaches (interface specification, minimum reset widths), so
       the engine reset holds at least one ``clk_eng`` edge, and on it both
       registers load their reset values from inputs that are already in
       reset.
   * - partition 90
     - ``u_sequencer.coef_sat`` never reset
     - It differs at the pin only between the reset's assertion and the
       next edge, and its only reader, the top's status pipeline, is held
       in reset by the same reset.
   * - top 17
     - unused symbol codes mapped to ``100`` instead of ``000`` in
       ``cx_symbol_input``
     - Inside the partitions ``100`` and ``000`` both mean no symbol: the
       filter adds nothing and the update takes no step for either. The
       bench's ``unused_codes`` run already drives these codes, and the
       mutant survives it.

A scan shift test in the bench cannot reach 9, 21, 112 and 1, because the
RTL has no chains (``scan_out`` is tied low until the scan stage stitches
them). The chains of the routed netlists are exercised by the scan-flush
script instead, which passes at both levels.

Evidence
========

Each argument above was checked with sequential equivalence proofs (Yosys
with read_slang, then ABC's ``pdr``) on small harnesses around the RTL,
with the top's reset synchroniser in front of the sequencer. The mutants
in the harnesses are copies of the RTL changed by hand to match the
mutant's description, not sign-off's own mutated netlists. The harnesses
were run from ``build/verif/mutant_equivalence`` and are not part of the
repository.

==========================================================  =========
Case                                                        Result
==========================================================  =========
18, 26, 90: sequencer outputs, reset from the synchroniser  proved
26, 90 with the reset window allowed no difference          fails
18, 26, 90: reset from the pin, pulses holding an edge      proved
18, 26, 90: pulses that may hold no edge                    fails
registers behind ``s2_valid`` as their readers load them    proved
1: group 1 copies as the sum register loads them            proved
1: observed on every edge, or with the test enable high     fails
17: code 100 against 000, history to filter and update      proved
17: a used code (001) against 000                           fails
==========================================================  =========

Every control case fails, so each harness can tell a difference when there
is one. A comparison of the whole partition against sign-off's mutated
netlist did not finish within 25 CPU minutes and was dropped. The top's
proofs for 21 and 112 ended without a verdict within their 20 s limit, so
those two rest on the mode table alone.

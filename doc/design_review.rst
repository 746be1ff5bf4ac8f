=============
Design review
=============

The plan was reviewed before design work in independent readings that had
only the requirements and the plan. A second reading of the plan against the
requirements followed, and its cases were worked through the specification
as it stands. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Runs named here are
runs of the top-level testbench (``+test=NAME``) unless a flow stage is
named.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The update paired err(m) with x[m-k], but the error of period m
       belongs to symbol m-L. Echo taps 0 to 52 and every NEXT tap drift,
       and a model with the same pairing cannot see it.
     - high
     - L (53 to 68) is a register field, and an update history of
       L_max - C symbols per pair feeds x[m-L-k] to the update.
     - model convergence test; ``workload`` (closed loop, error fed back
       after L periods, residual falls)
   * - R2
     - At C = 20 the fixed 96/32 window drops taps; at C = 24 the
       pipeline (31.3 periods) misses the 29 periods left.
     - high
     - Window, history, FIFO word and read point follow from C in
       ``cx_pkg``. C stays 16 (see the trial-synthesis record), where 5.7
       periods remain.
     - trial-synthesis record in runs/; ``workload`` at the chosen C
   * - R3
     - Two blocks 17 cycles apart shared the window and the error
       register: block A's last rows read block B's symbols and error.
     - medium
     - Staging register; the window, error and settings switch at the
       start, and each row carries its slices, sign, step and freeze.
     - ``back_to_back`` (starts 16 engine cycles apart, bit-exact)
   * - R4
     - Errors crossed the die twice through a hold register at the north
       centre.
     - medium
     - Each pair's error crosses in the south strip below its partition.
     - floorplan check in CI (pins and crossing registers per pair)
   * - R5
     - A reset of one domain made transfers in the others (false block
       start, stale ping-pong half, ``reg_ack`` in engine reset).
     - high
     - Each reset is synchronized into its receivers, which block and
       clear their side first; ``reg_ack`` never rises while the engine
       is down.
     - ``reset_sym``, ``reset_eng``, ``reset_reg``, each with an access in
       the first cycle after the reset ends
   * - R6
     - A freeze or step write in the middle of a block split the block
       into updated and frozen rows.
     - medium
     - Settings are captured at the block start and held for the block.
     - ``reg_writes`` (the model follows both whole-block outcomes)
   * - R7
     - The lower band of ``cx_pair`` was over-full (67% before repair)
       while the east column was at 14%.
     - medium
     - Final sums, accumulators and output register move to the lower
       half of the east column; sizes start from 22 um2 a cell.
     - placed partition density map; floorplan check per region
   * - R8
     - A 192 to 288-bit symbol bus did not fit a 70 um north strip.
     - medium
     - Symbols cross through a FIFO and travel on a 14-bit bus; the
       strip is about 40 um.
     - global routing of the top without overflow in the north strip
   * - R9
     - 1.5% + 1.5% of IR drop reaches the 3% limit exactly.
     - medium
     - 1.5% in the partition and 1.4% at the top.
     - signoff ir at both levels and the project's sum script

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The polarity of the slicer error was not stated. With echo gain 100,
       c = 80 and x = +1, an equalizer that sends decision minus input
       gives err = -20 and drives c down to saturation, while a bench
       written with the other sign passes.
     - high
     - The interface states that the equalizer subtracts the replica and
       that the error is slicer input minus decision; the update adds
       sign(err). Both rules go to the equalizer with the pin order.
     - model convergence test and ``workload`` use that polarity
   * - S2
     - An asynchronously asserted copy of a reset in another domain
       changes that domain's flops between its edges (``reg_ack`` inside
       the host's setup window); a copy synchronized on assertion acts
       too late, while the reset domain's pointers already jump.
     - high
     - Each receiver blocks on the pin synchronized into its own clock
       (both edges), and the domain's own reset asserts only after a
       delay longer than its slowest receiver's blocking time (20, 4 and
       1 extra stages).
     - ``reset_sym``, ``reset_eng``, ``reset_reg`` with resets at several
       phases in traffic
   * - S3
     - A host that holds ``reg_req`` long after ``reg_ack``, with an engine
       reset in between, got the access repeated and an old acknowledge
       answering its next read.
     - high
     - ``reg_ack`` is held in ``clk_reg`` until ``reg_req`` falls, even
       through an engine reset; no request is passed meanwhile; a new
       request waits until the engine's acknowledge has fallen.
     - ``handshake``
   * - S4
     - A ``rst_sym_n`` pulse that the engine clock does not sample (1 ns
       around a block's first symbol) blocks the engine only through the
       symbol side's ``up`` flag, about 5 cycles. The start of the block
       then reaches the error crossing after the symbol reset has cleared
       the hold register, so in silicon the copy can take some bits
       cleared and some not.
     - medium
     - Closed by the interface's minimum reset width (interface, section
       Resets), 32 ns for ``rst_sym_n``, so that both clocks sample the
       pin. Below it the RTL takes a zero error, and the bench keeps the
       1 ns pulse as a run outside the interface.
     - ``reset_sym`` (1 ns pulse), listed as a known weakness
   * - S5
     - A one-period ``rst_sym_n`` pulse leaves a one-cycle gap between the
       pin path and the ``up``-flag path of the engine's blocked level, and
       a stale FIFO word is popped in it. Nothing shows at the ports.
     - low
     - Closed by the same minimum width, four periods. Below it the
       receivers' rule holds only to within that cycle.
     - ``reset_sym`` (one-period pulse)
   * - S6
     - A reset pulse that ``clk_eng`` samples but ``clk_sym`` misses clears
       only the FIFO's read pointer, and blocks in collection are lost.
     - low
     - Closed by the same minimum width, which both clocks sample. Below
       it the behaviour is not specified and not tested.
     - none

Review of the release 1.1 plan
==============================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The top's Liberty came from the flow's constraints, so its slow view
       had no setup arc at the scan data inputs, ``scan_en`` or
       ``test_mode``, and one derate shift per pin was added to arcs of
       all three clocks.
     - high
     - One Liberty per sign-off mode and corner, written from that mode's
       constraints, with the derates per pin, related clock and check.
     - ``make port-agreement`` on the 1.1 layouts: func passes at setup
       and hold (within 14 ps), shift fails at the reset and scan ports
       that run into the partitions (runs/closure.rst)
   * - V2
     - An unclocked spare flop leaves the constraint check unclean, and a
       dont_touch spare flop stops the clock tree builder.
     - high
     - Spare gates tied and dont_touch, spare flops on their domain's
       clock with data, reset and scan inputs tied and no dont_touch,
       created after placement and before the tree; no structure entries.
     - signoff ``constrained``, ``structure`` and ``clocks`` at both
       levels on the 1.1 layouts; the spare flops stay off the chains
   * - V3
     - Partition signals stop at Metal5, so lifting a route cannot clear
       the gates that the stricter antenna deck flags, and the kit's deck
       passes them.
     - medium
     - A diode beside each flagged gate, joined on Metal1 or Metal2, from
       the stricter deck's list in the flow (``antenna_strict`` stage).
     - ``make cx_pair_antenna_strict`` and ``ceroxylon_antenna_strict``
       (runs/antenna_strict.rst)
   * - V4
     - The top's pins were placed from a first placement pass, so added
       cells moved them away from the pin order that the neighbours took.
     - high
     - Both levels place their pins from the committed pins and outline
       of release 1.0 (``flow/frozen_pins.tcl``), held by sign-off's
       ``[frozen]`` check.
     - signoff ``frozen`` at both levels, 3 of 3 items
   * - V5
     - Two survivors' proofs were undecided, so a proof target inside
       ``make signoff`` could never pass.
     - medium
     - The harnesses have their own target outside ``make signoff`` and CI,
       which fails on an undecided proof and on an equivalent control.
     - ``make mutant-proofs`` (runs/mutants.rst), all eight proved

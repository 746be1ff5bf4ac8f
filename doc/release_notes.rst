===========================
Release notes, Ceroxylon-EC
===========================

Release 1.0
===========

Release 1.0 is the code of commit 7e9133a: the frozen RTL of e371a59, the
flow, constraints and sign-off configuration with which the layouts of
b99074c were built and signed off. No file that the build reads changed
between b99074c and 7e9133a; the commits between them hold records,
documents and the hand-off views.

How it was made
---------------

``make signoff`` ran in a fresh clone of 7e9133a with an empty
``build/``, from 19:26 to 21:59 UTC on 2026-12-21 (153 min, 8 threads a
stage), and ended with exit 0. It built both levels from the RTL to GDS, ran ``signoff run`` whole at both
levels and then the project's scripts (scan flush of both levels, flat
timing, IR sum, utilisation, four-state check, withdrawn-macro check, flow
against sign-off). ``make handoff`` then wrote the hand-off views in the
same clone. The record of the run, with its figures set beside the
README's, is the release run record in the runs folder.

Every figure that the README gave at 7e9133a came out the same: both
levels SIGNOFF PASS (partition 28 checks, top 30), setup +0.054 and
+0.226 ns at the slow corner, hold +0.021 and +0.059 ns at the fast
corner, flat timing +0.052 ns setup and +0.041 ns hold, IR drop summed
over both levels 1.013% on VDD and 0.244% on VSS, 94.8 mW a partition and
398.8 mW the block at the sustained workload. Both levels' final
databases are byte for byte those of b99074c. ``signoff run --release``
then ended SIGNOFF PASS at both levels (29 and 31 checks, the lock
comparison and sign-off's own check of the recorded figures included).

Contents
--------

The release is the repository at 7e9133a with the hand-off views that
``make handoff`` writes from its layouts:

=================================  ====================  ===================
View                               ``cx_pair``           ``ceroxylon``
=================================  ====================  ===================
GDS                                build                 build
LEF, with antenna figures          ``handoff/``          ``handoff/``
Liberty, slow, typical and fast    ``handoff/``          ``handoff/``
Netlist, physical and simulation   build                 build
SPEF, slow, typical and fast       build                 build
SDC, func and shift                ``handoff/``          ``handoff/``
Pin order, north and south         \-                    ``handoff/``
Memory map                         ``doc/``              \-
=================================  ====================  ===================

``handoff/MANIFEST.csv`` lists every view, those kept in ``build/`` too,
with its size and SHA-256, and the digests of the layouts it was written
from. The documents are the specification and plan, the interface
specification, the design review table, the memory map and the
integration notes, all in ``doc/``.

Open items
----------

Each item below was known when 1.0 was declared; none fails a check of
``signoff run``.

* Timing views against flat timing at the partitions' pins. On these
  layouts the top's timing against the partition's views and flat timing
  of both netlists differ by up to 0.335 ns at setup and 0.139 ns at hold
  through the partitions' pins, where the target is 20 ps (``make
  boundary-agreement``, added after 1.0). The views are optimistic there:
  the top's tree reaches the partitions' clock pins with up to 0.94 ns of
  slew at the slow corner, and the views, written without input drivers
  and without the derates, assume a sharp edge and no OCV inside the
  partition. Flat timing, which times every cell of both levels, passes at
  both corners and is the figure to trust.
* The hand-off Liberty files of both levels hold their setup and hold
  values at the inputs without the 5% OCV derates of the constraints,
  since ``write_timing_model`` leaves derates out. For the partition the
  derates move those values by up to 0.22 ns at the slow corner and
  0.09 ns at the fast one (measured after 1.0 with the script that now
  adds them, on the same partition layout). A chip timed against the top's Liberty should
  keep that much margin at the block's inputs, or time the block flat.
* Antennas under the stricter deck of sign-off's closing notes: 8 gate
  shapes inside the partition reach ratios of 237.9 to 250.0 (limit 200,
  of which up to 220 may stand). The kit's deck and sign-off pass them,
  because a diode joined by a higher metal counts there.
* Eight surviving mutants, within the limits at both levels, analysed as
  equivalent in the specification's modes (mutants record in the runs
  folder).
* The partition's flow picks its own reference register for its port
  budgets, and its hold at the fast corner reads 31 ps kinder than
  sign-off's at one input port (``scan_in[1]``). Sign-off's figure is the
  one recorded.
* The GDS and SPEF files carry the time of writing, so their digests
  change at every build; the final databases do not.

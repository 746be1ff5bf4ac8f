===========
Release run
===========

Release 1.0 was declared on the run recorded here: ``make signoff`` from a
clean checkout of 7e9133a with an empty ``build/``.

The run
=======

``git clone`` of the repository at 7e9133a into a fresh folder, whose
``build/`` was a link to an empty folder under ``/var/cache``, and then
``time make signoff`` in it:

=======================  ===============================================
Commit                   7e9133a
Started                  2026-12-21 19:26:09 UTC
Ended                    2026-12-21 21:59:16 UTC
Duration                 153 min 7 s (``real 153m7.110s``, user 735 min)
Exit                     0
Threads                  8 a flow stage (``FLOW_THREADS``), ``-j 8`` for
                         ``signoff run``
=======================  ===============================================

Make built the kit's run-time copy, both levels from synthesis to GDS (35
stages: the partition's 14 from synthesis to its routed picture with three
sessions each for its routed and its global-route views, then the top's
15), ran ``signoff run`` whole at ``cx_pair`` and then at
``ceroxylon``, and ended with the project's scripts: utilisation, the scan
flush of both levels with its cut-link cases, the four-state check, the
withdrawn-macro check and the IR-sum cases, flat timing, the IR sum and the
flow's slack beside sign-off's. Nothing failed and nothing was skipped.
The clone lay outside the project's parent folder, so both sign-off runs
printed ``N/A lock`` (no lock to compare there); the release runs below
were made after the clone was moved beside it, and their ``lock`` check
passed.

Against the README
==================

Each level's sign-off report (``build/signoff/LEVEL/report.json`` of the
clone) was set beside the README's figures, which come from the whole
runs on the b99074c layouts recorded in ``runs/signoff.csv``. Every
recorded figure is equal: the 24 of ``cx_pair`` and the 26 of
``ceroxylon`` differ only in the CSV's rounding to six digits, and sign-off's
own ``record`` check passed 26 of 26 and 28 of 28 items.

=============================  ===================  ===================
Figure                         README               Release run
=============================  ===================  ===================
Verdict, ``cx_pair``           SIGNOFF PASS         SIGNOFF PASS, 28
                                                    checks
Verdict, ``ceroxylon``         SIGNOFF PASS         SIGNOFF PASS, 30
                                                    checks
Setup, slow (ns)               +0.054, +0.226       +0.054, +0.226
Hold, fast (ns)                +0.021, +0.059       +0.021, +0.059
Port skew (ns)                 0.461, 0.497         0.461, 0.497
Clock slew, typical (ps)       110.8, 120.5         110.8, 120.5
Cells placed                   43,316, 16,553       43,316, 16,553
Power, typical (mW)            94.8, 398.8          94.8, 398.8
IR drop VDD (partition, top)   0.880%, 0.133%       0.880%, 0.133%
Flat timing (ns)               +0.052 setup,        +0.0522 setup,
                               +0.041 hold          +0.0409 hold
IR sum VDD, VSS                1.013%, 0.244%       1.013%, 0.244%
Flow against sign-off          as recorded          equal in every row
=============================  ===================  ===================

Layouts
=======

The final databases of both levels are byte for byte those of the
b99074c layouts named in the hand-off manifest (``final.odb`` SHA-256
b5e9b766... for ``cx_pair`` and 18ac3586... for ``ceroxylon``). The GDS
files are not: each stream writes the time into its library and cell
headers. Written again from the same DEF, the partition's GDS differed from
the release run's in 225 records, all of them the library and structure
headers that hold the time (BGNLIB and BGNSTR), and in nothing else. The
SPEF files of the hand-off differ only in their ``*DATE`` line.

Hand-off
========

``make handoff`` then ran in the same clone (1 min 30 s) and ended with
the read-back and pin-order checks passing and failing on their bad
inputs, as in ``runs/handoff.rst``. Every text view in ``handoff/`` came
out byte for byte as committed; only ``handoff/MANIFEST.csv`` changed, in
the digests of the GDS and SPEF files, for the reason above. That manifest
is the one committed with the release record.

Release checks
==============

``signoff run --release`` of both levels in the moved clone, each with its
own ``--out``:

==============  ==========================================  ================================
Level           Verdict                                     Not applicable
==============  ==========================================  ================================
``cx_pair``     SIGNOFF PASS, 29 checks (``lock`` and       frozen, rebuilt, levels, goals,
                ``record`` 26 of 26 included)               faults
``ceroxylon``   SIGNOFF PASS, 31 checks (``lock``,          frozen, rebuilt, faults
                ``levels`` and ``record`` 28 of 28
                included)
==============  ==========================================  ================================

The logs are ``build/signoff/release_cx_pair`` and
``build/signoff/release_ceroxylon`` of the clone.

Stricter antenna deck
=====================

Sign-off's antenna check and the kit's deck count a diode that only a
higher metal joins to a net. The stricter copy of the kit's antenna deck
given in sign-off's closing notes (``signoff help closing``, section
ihp-sg13g2), which counts no such diode, was run on the release run's GDS
of each level, as a record and not as a check of the project:

==============  ========  ============================================
GDS             Time      Result
==============  ========  ============================================
``ceroxylon``   15 min    28 gate shapes flagged (Ant.b on Metal3 to
                          TopMetal2), ratios 200.4 to 250.0
``cx_pair``     6 min     the same 28 shapes and ratios
==============  ========  ============================================

Every flagged gate lies inside the partition: the top's run reports the
partition's cell once, and no net of the top, the partition pins'
included, is flagged. Eight of the 28 shapes (ratios 237.9 to 250.0) are
over the 220 that the closing notes allow to stand against the limit of
200. They are listed as open in the release notes.

================================
Antennas under the stricter deck
================================

The kit's antenna deck counts a diode anywhere on a net, so it passes a
gate whose driver is joined only by a higher metal, and the router's own
check passes it too. Sign-off's closing notes (section ihp-sg13g2) give a
stricter copy of the deck, in which a diode protects a gate only on the
layers that already reach it. Against the limit of 200, a ratio up to 220
may stand.

``scripts/antenna/strict.sh`` derives that copy from the kit's deck, runs
it on a GDS and maps every flagged gate shape to its cell, pin and net.
``make signoff`` runs it on the final GDS of each level
(``cx_pair_antenna_strict``, ``ceroxylon_antenna_strict``). A gate over
220, or one that breaks any other antenna rule, fails the run, and every
gate from 200 up is listed in ``build/antenna/LEVEL/flagged.txt``. In the
partition's flow, the stages after ``sizing`` stream the sized database,
run the deck and write the flagged gate pins (``strict_sized/gates.txt``).
``antenna_strict`` then places a diode beside each listed gate, routes
again, and hands ``antenna_strict.odb`` to the final stage. The repair
comes last among the stages that route, because the ECO and sizing stages
route nets again and can raise a ratio after an earlier repair.

Release 1.0's partition
=======================

We ran the deck on release 1.0's partition, rebuilt from the previous
commit (``final.odb`` sha256 b5e9b766..., the release's own;
``final.gds`` c485685c...). It failed in 9 minutes on 4 threads::

    antenna_strict: FAIL 28 gate shapes flagged, 8 over 220 or under another rule, worst ratio 250.0

Every flagged gate is an SRAM input, and each pin has two gate shapes.
The eight shapes over 220 belong to ``A_ADDR[0]`` and ``A_ADDR[1]`` of
the two stacked SRAMs of the west column (``u_store/g_macro[0]`` and
``[1]``). Both nets come from split buffers about 440 um east. On
``split_buffer_83_net``, a Metal4 trunk of 382 um runs between the two
SRAMs' pins, and only a Metal5 wire joins it to the buffer. Up to Metal4,
the trunk therefore counts against the two pins' 0.4 um2 of gate alone.
Lifting that route is no cure, because partition signals stop at Metal5
and a lift to Metal5 leaves the Metal4 ratio as it is.

Repair
======

``flow/antenna_strict.tcl`` places one ``sg13g2_antennanp`` for each
listed gate pin, in the nearest row, with its pin under a Metal2 track
that also crosses the gate's pin. Next to the SRAMs this is just past the
10 um halo. The gate's net is then routed again. The trial started from
release 1.0's ``route.odb`` (the database ahead of the ECO, whose deck run
lists the same 8 shapes over 220 and 13 gate pins from 200 up), with
routing up to Metal5 as in the flow.

==========================  ==================================
Figure                      Trial
==========================  ==================================
gate pins listed, diodes    13, 13
cells moved for the diodes  5
nets routed again           19
router violations           0
kit rule (check_antennas)   0, after one round that added one diode
stage time                  22.4 min on 4 threads
==========================  ==================================

On a GDS streamed from ``antenna_strict.odb``, the deck flagged nothing::

    antenna_strict: PASS 0 gate shapes flagged, 0 over 220 or under another rule

Twelve of the thirteen gates read under 20 after the repair. For
``g_macro[0]`` ``A_ADDR[0]`` the router joined the diode through Metal4
rather than on Metal2, so that gate still reads 46.5. We read the ratios
after the repair from a second run of the same copy, with the Ant.b limit
set to 20.

=====================  ====================  ==========  ===========
Gate (SRAM, pin)       Net                   1.0 final   Trial
=====================  ====================  ==========  ===========
g_macro[1] A_ADDR[1]   split_buffer_83_net   250.0       under 20
g_macro[0] A_ADDR[1]   split_buffer_83_net   249.9       under 20
g_macro[0] A_ADDR[0]   split_buffer_84_net   238.5       46.5
g_macro[1] A_ADDR[0]   split_buffer_84_net   237.9       under 20
g_macro[1] B_DIN[21]   g_macro[1] net7273    215.5       not listed
g_macro[0] B_ADDR[3]   u_store/net9853       213.3       under 20
g_macro[1] B_ADDR[3]   u_store/net9853       213.3       under 20
g_macro[0] A_MEN       u_store/net9849       212.6       under 20
g_macro[2] B_DIN[17]   g_macro[2] net7256    211.7       under 20
g_macro[1] A_MEN       u_store/net9849       211.6       under 20
g_macro[1] B_ADDR[2]   u_store/net9852       202.2       under 20
g_macro[0] B_ADDR[2]   u_store/net9852       201.3       under 20
g_macro[0] A_ADDR[2]   u_store/net9848       200.4       under 20
g_macro[1] A_ADDR[2]   u_store/net9848       200.4       under 20
=====================  ====================  ==========  ===========

``g_macro[1]`` ``B_DIN[21]`` is flagged in the final layout only. The ECO
routed it again after ``route.odb`` was written, so it was not in the
trial's list.

We read timing on the flow's own extraction of both databases, ahead of
the ECO. The electrical violators were the same in both.

=====================  ===============  ======================
Figure (ns)            ``route.odb``    ``antenna_strict.odb``
=====================  ===============  ======================
setup WNS, slow        -0.278           -0.280
setup TNS, slow        -0.573           -0.579
hold WNS, fast         -0.019           -0.017
hold TNS, fast         -0.028           -0.073
hold WNS, slow         0.113            0.058
=====================  ===============  ======================

In the flow (release 1.1 layouts)
=================================

On the 1.1 partition (spare cells, clock-reach stage), ``strict_gates``
listed 9 gate pins from 200 up on the sized database, two of them over
220, again ``A_ADDR[1]`` of ``g_macro[0]`` and ``[1]`` on
``split_buffer_83_net`` (248.7 and 249.7). The other seven lie from 200.9
to 213.4 (``A_MEN``, ``B_ADDR[3]`` and ``A_ADDR[2]`` of both macros, and
the ``GATE`` pin of ``u_upper/u_sum_gate``).

==========================  ==================================
Figure                      ``antenna_strict`` stage
==========================  ==================================
gate pins listed, diodes    9, 9
nets routed again           14
router violations           0
kit rule (check_antennas)   0, after one round
stage time                  12.3 min on 8 threads
==========================  ==================================

The deck on the partition's final GDS, as ``make signoff`` runs it
(``scripts/antenna/strict.sh``, 4 threads, 9 min)::

    antenna_strict: PASS 0 gate shapes flagged, 0 over 220 or under another rule

The deck on the top's final GDS, with gates inside the partitions looked
up in the partition's database (4 threads)::

    antenna_strict: PASS 4 gate shapes flagged, 0 over 220 or under another rule, worst ratio 202.5

The four shapes stand: the inputs of two hold delay cells on the north
strip (``hold6494``, 202.5, and ``hold6431``, 201.1), each with two gate
shapes. This run read the top's GDS before its two unloaded spare tie
cells were removed (``spare_ties`` stage), a change that adds no wire.

Not run
=======

* The trial on release 1.0's ``route.odb`` above ran as separate commands
  on copies. The stages in the flow now run after sizing, as described
  above, and ran through make on the 1.1 partition.
* The top's deck was not run again on its final GDS after the two tie
  cells went.
* The drop of 55 ps in slow-corner hold before the ECO was not traced to
  its path. The ECO repairs hold after this stage.

====================
ECO on routed wires
====================

Sign-off found setup and electrical misses in the routed partition and hold
misses at the top that no stage had repaired, because every repair ran on
estimated wires. The ECO stage (``flow/eco.tcl``) now sits between route
and final at both levels. It reads ``route.odb`` with the extracted wires
of each corner, repairs design rules, setup and hold, legalises only the
new and resized cells, routes again every net whose pins changed or moved,
runs the antenna rounds and writes ``eco.odb``. It stops on any router
violation and on any net whose extracted wires miss one of its pins.

Extraction in the flow
======================

``extract_parasitics`` alone never reached the timer. The final stage's
figures had been read without any wire load, which is why the partition
showed +1.709 ns there. The wires now reach the timer through one SPEF for
each corner, with the capacitance 12% higher at the slow corner and 12%
lower at the fast one, as sign-off reads it. Extraction also rewrites the
wires of its session (552,238 wire entries at the top became 109,345), so
it runs in a session of its own, and the ECO and final stages write their
database before they extract.

On the partition's routed database before the ECO:

==========================================  ================  =========  ===  ====
Parasitics                                  WNS / TNS (ns)    Hold (ns)  Cap  Slew
==========================================  ================  =========  ===  ====
placement estimate, fitted wire model       -0.678 / -6.358   +0.002
flow extraction, nominal, slash as divider  -1.191 / -8.841   +0.014     25   2
flow extraction, scaled, bar as divider     -1.865 / -23.362  +0.000     46   14
sign-off's SPEF read in the flow            -1.865 / -23.362  +0.000
sign-off                                    -1.977            met        46   14
==========================================  ================  =========  ===  ====

Cap counts outputs over 300 fF and Slew pins over the slew limit.

With the slash as divider the 128 nets from the SRAMs' outputs found no
net in the SPEF. The remaining 112 ps against sign-off come from the gated
clock trees: their buffers are named after a module's net
(``clkbuf_leaf_3_u_upper/sum_clk``) and the flow's session finds them
neither escaped nor plain (STA-1648), so those nets read pin loads only
(``clkbuf_leaf_3_u_upper/sum_clk/X`` 22 fF against 46 fF at sign-off).
At the top the same reading gave exactly sign-off's hold, -0.129 ns over
10 endpoints.

Partition
=========

=======================  ==================  ====================
Figure                   route.odb           eco.odb
=======================  ==================  ====================
WNS / TNS (ns)           -1.865 / -23.362    -1.302 / -6.297
Setup endpoints failing  39                  16
Hold (ns)                +0.000              +0.046
Cap over 300 fF          46                  28
Slew over limit          14                  6
Router violations        0                   0
Antenna nets             0                   0, after one round
Open nets                0                   0
Cells                    43,272              43,327
=======================  ==================  ====================

Repair took 1.7 minutes: 10 buffers on 54 nets for the electrical
misses, 58 cells sized up, 32 hold buffers. With every other cell locked
the legaliser could not place a sized-up flop in the full upper fence
(``DPL-0017`` at ``u_upper/half_carry[6]``), so a second pass freed the
4,403 cells within 20 um of the changed ones. 755 nets lost their wires.
The first detailed route took 31 minutes on 4 threads, 9 of them in pin
access (4,594, 1,127 and 1,018 violations after the first iterations,
then 0), and one antenna round with 13 diodes another 28. The whole stage took 63 minutes.

The misses left are the same nets, from ``u_upper/half_sum`` flops in the
upper band to ``u_accumulate`` across the middle macros, still 350 to
370 fF each after routing. Nets that repair changes have no extracted
wires in the session, so the resizer takes them at their pin loads
(``EST-0027``, wire load models) and stops after one buffer. Sign-off
will also see a new fanout miss at ``split_buffer_82`` (14 against 8),
most likely from a buffer that setup repair removed.

Top
===

The top was timed against the routed partition's views, as sign-off times
it, and its extracted wires read exactly sign-off's hold before the ECO.

=======================  ==================  ====================
Figure                   route.odb           eco.odb
=======================  ==================  ====================
WNS / TNS (ns)           +0.217 / 0          +0.300 / 0
Hold WNS / TNS (ns)      -0.129 / -0.573     +0.050 / 0
Hold endpoints failing   10                  0
Cap over 300 fF          6                   6
Slew over limit          8                   0
Router violations        0                   0
Antenna nets             2                   1, after two rounds
Open nets                3                   0
Cells                    16,483              16,526
=======================  ==================  ====================

Repair inserted 24 hold buffers in 0.4 minutes. The three nets that the
old antenna rounds had left open (``engine_up_west``,
``u_reg_file/busy[4]``, ``u_reg_port/net5122``) were found by the
annotation check and lost their wires with the 31 changed nets. Detailed
routing converged to none (749, 457 and 1 violations after the first three
iterations), and two antenna rounds with the routed cells locked moved no routed
cell and left no open net. The stage took 24 minutes on 4 threads.

Partition with the fitted wire model
====================================

The trials above ran on the layouts of the previous pass. With the fitted
wire model and the setup margins (wire_model.rst), the partition's routed
database already met setup on its extracted wires, and the ECO had little
left to do:

=======================  ==================  ====================
Figure                   route.odb           eco.odb
=======================  ==================  ====================
WNS / TNS (ns)           +0.105 / 0          +0.105 / 0
Hold WNS (ns)            -0.001, 1 endpoint  +0.024
Cap over 300 fF          6                   4
Slew over limit          2                   1
Router violations        0                   0
Antenna nets             0                   0, after one round
Nets routed again                            80
=======================  ==================  ====================

Repair took 1.5 minutes and routing 32 minutes on 8 threads, most of it
in pin access and one antenna round. The capacitance and slew misses left
are nets that the repair had already buffered once, whose new wires the
session does not see.

Top with the fitted wire model
==============================

On the top's new routed database, against the routed partition's views:

========================  =================  =================  =================
Figure                    route.odb          first ECO          second ECO
========================  =================  =================  =================
WNS (ns), endpoints       -0.039, 1          -0.815, 55         -0.063, 1
Hold (ns), endpoints      -0.219, 34         +0.043             -0.130, 1
Slew / cap misses         14 / 8             4 / 8              14 / 7
========================  =================  =================  =================

The first ECO's repair_design split eight nets for fanout behind
``sg13g2_buf_1`` (``fanout6741`` drove 0.21 pF in 1.0 ns on the symbol
reset's tree). Those nets exceeded the limit of 8 only by their antenna
diodes, which sign-off does not count, and the resizer sized the new
buffers without wires. The top's ECO now leaves design rules alone and
keeps hold buffers 0.3 ns from setup misses (``FLOW_ECO_DESIGN_RULES`` and
``FLOW_ECO_SETUP_MARGIN`` in the top's ECO rule); the partition's ECO is
unchanged. The second ECO inserted 45 hold buffers and reported 0 nets
whose wires it destroyed; its route and sign-off's routing and LVS checks
found every net connected. Sign-off read setup -0.063 ns and hold
-0.020 ns, one endpoint each.

Open
====

- Two top nets stay over the antenna ratio after two rounds
  (``g_pair[0].u_replica/net5227`` and ``net5157``).
- The partition keeps four capacitance misses on the half-sum nets, which
  the repair buffers once without seeing the new wires.
- The top's slew and capacitance misses stand, since its ECO leaves design
  rules alone.

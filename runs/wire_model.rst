=====================================
Wire model and setup at global route
=====================================

The first whole sign-off of the routed partition read setup at -1.977 ns,
where the flow's global route had read -0.247 ns. The worst nets were the
upper band's ``half_sum`` outputs into the accumulators, which cross the
middle macros through the column on Metal5 (about 1,570 um for
``upper_sum[188]``).

Cause
=====

The flow used the platform's wire model, whose Metal5 capacitance is
0.086 fF/um and whose vias are 2 ohm. A least-squares fit of the sign-off
extraction of that layout (slow corner, 8,900 signal nets over 50 um, routed
length per layer and via count from the DEF) gives these values, with a
median error of 7.6% per net (``scripts/wire_model/fit.py``):

=========  ===========  ============  ==========  ===========
Layer      Platform C   Extracted C   Platform R  Extracted R
           (fF/um)      (fF/um)       (ohm/um)    (ohm/um)
=========  ===========  ============  ==========  ===========
Metal2     0.169        0.170         2.54        0.44
Metal3     0.183        0.197         1.54        0.44
Metal4     0.166        0.196         0.63        0.44
Metal5     0.086        0.211         0.68        0.44
via        \-           0.09 fF       2 ohm       20 ohm
=========  ===========  ============  ==========  ===========

On the long crossing nets the global route's estimate was half the
extraction (``upper_sum[188]``: 185.7 fF estimated, 378.4 fF extracted), so
neither repair buffered them. Over all nets the extraction was only 8.5%
higher, which is why the rest of the block agreed.

Fix
===

``flow/rc.tcl`` replaces the platform's model at every stage with the fitted
values. TopMetal1 takes 0.16 fF/um from the same fit of the top's layout and
its resistance from the technology LEF. With honest wires the repairs then
needed margins, because the placement estimate after the tree still read
1.0 ns better than the global route, and the hold buffers, legalisation and
antenna repair after the global route's own repair took another 0.8 ns:

====================================  ==========  =============  ============
Run                                   Clock tree  Global route,  Global route,
                                      WNS (ns)    first (ns)     repaired (ns)
====================================  ==========  =============  ============
platform model (previous pass)        -0.007      -0.567         -0.247
fitted model, no margins              -0.048      -1.026         -0.814
fitted model, margins 0.6 and 0.3     +0.533      -0.316         +0.090
====================================  ==========  =============  ============

The last run kept overflow at 0 with hold +0.037 ns and no antenna net, for
0.3% more cell area (666,304 um2, 70.0%).

Unchecked
=========

The fit uses the partition only, so Metal2 to Metal5 may read high at the
top, where routing is sparser (the top's own fit gave Metal2 0.112 fF/um).

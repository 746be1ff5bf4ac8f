====
Runs
====

Each row is one run that decided something. WNS and TNS are setup at the
slow corner with 5% OCV and 3% uncertainty; hold is at the fast corner.
Records: trial synthesis (trial_synthesis.rst), partition floorplan
(cx_pair_floorplan.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 733,921 / 208,638
   * - plan outline
     - cx_pair
     - global placement, failed (GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 505,956
   * - grown outline
     - cx_pair
     - global placement
     - +0.254
     - 0
     - -0.28 (before the tree)
     - 340
     - 
     - 541,279

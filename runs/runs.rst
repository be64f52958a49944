====
Runs
====

One row per run that decided something. Timing is at SS (worst setup slack and total negative
slack of ``clk``, ideal clocks before the tree); overflow is the global-route estimate after
placement; area is standard cells plus macros. Hold, DRC and routed figures come with the stages
that are not built yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, windows 24 to 38
     - 439ab67
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,390 to 7,750
     - window_study.rst
   * - First placement
     - 97d94e2
     - placement
     - -92.2
     - -5.29
     - not run
     - 7,040
     - not run
     - 9,452
     - placement.rst
   * - Head loop held at the centre
     - 97d94e2 and a region
     - placement
     - -83.5
     - -7.44
     - not run
     - 20,964
     - not run
     - 9,560
     - placement.rst
   * - Flat synthesis, repeat of the first placement
     - 7b29b9f
     - placement
     - -92.2
     - -5.29
     - not run
     - 7,040
     - not run
     - 9,452
     - placement.rst
   * - Slot lanes and synthesis by module (eight configurations)
     - 7b29b9f and changes
     - placement
     - -152.9 to +5.8
     - 
     - not run
     - 5,939 to 13,507
     - not run
     - 
     - placement.rst
   * - Synthesis by module, phi 1.04
     - a780ddf
     - placement
     - -41.8
     - -1.29
     - not run
     - 5,963
     - not run
     - 9,425
     - placement.rst
   * - Mark halves without clock gates, stations as fixed arrays
     - 8396b75
     - placement
     - -48.8
     - -2.30
     - not run
     - 2,325
     - not run
     - 9,261
     - placement.rst
   * - Clock trees, useful skew at SC, hold repair with delay cells
     - c3806b1
     - clock tree
     - -1.2
     - -0.001
     - +7.4 (FF, 10 ps margin)
     - 
     - not run
     - 10,073
     - clock_tree.rst

Runs
====

Each row is a run of the flow that decided something; its record is named in
the last column. Timing is at the SS corner with the functional SDC, 25 ps
uncertainty and 5% OCV; before the clock tree the clocks are ideal. Area is
the standard-cell area without taps and endcaps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - first placement
     - detailed placement
     - -124.0
     - -4,645.5
     - not run
     - not run
     - not run
     - 50,288
     - first_placement.rst
   * - record read registered
     - detailed placement
     - -22.4
     - -23.8
     - not run
     - not run
     - not run
     - 49,484
     - first_placement.rst

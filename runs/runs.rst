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
   * - first clock tree
     - clock tree, repaired
     - -100.7
     - -11,616
     - -99.4 (FF)
     - not run
     - not run
     - 66,920
     - cts_first_tree.rst
   * - lane gates shared by lane group
     - clock tree, repaired
     - -107.3
     - -13,990
     - -59.5 (FF)
     - not run
     - not run
     - 68,533
     - cts_first_tree.rst
   * - first global route
     - global route, setup repaired
     - -261.8
     - -20,119
     - -127.9 (FF, before repair)
     - 0
     - not run
     - 67,234
     - global_route_first.rst

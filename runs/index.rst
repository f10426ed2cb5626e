Run records
===========

Each run below was made from the commit that it names, with the flow's
thread count fixed at 8. Timing is at the slow corner (SS, 0.63 V, 100 C)
with the fast corner loaded, 5% OCV (10% on the SRAMs), 27 ps setup and 8 ps
hold uncertainty, with ideal clocks up to placement and the built tree after
it.
Hold is not repaired before the clock tree. No level has been routed to the
end, so the DRC column is empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `Trial synthesis`_, LANES = 8
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 6,350
   * - `Trial synthesis`_, LANES = 4
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 4,480
   * - `Slice placement`_, first
     - slice
     - global placement
     - -216
     - -11,120
     - -9.8
     -
     -
     - 4,480
   * - `Slice placement`_, repaired
     - slice
     - detailed placement
     - -2.1
     - -3.0
     - -0.3
     -
     -
     - 5,115
   * - `Slice clock tree`_, global route
     - slice
     - global route (detailed route stopped)
     - -73.4
     - -7,097
     - -1.2 (FF)
     - 0
     - not routed
     - 5,499
   * - `Top placement`_, first
     - top
     - detailed placement
     - -142
     - -59,900
     - -10.9
     -
     -
     - 4,100
   * - `Top placement`_, hub stage split
     - top
     - detailed placement
     - 0 (+6.9 worst)
     - 0
     - -10.3
     -
     -
     - 4,123

The records:

- `Trial synthesis`_
- `Slice placement`_
- `Top placement`_
- `Slice clock tree`_
- `Bench and mutants`_

.. _Trial synthesis: trial_synthesis.rst
.. _Slice placement: slice_placement.rst
.. _Top placement: top_placement.rst
.. _Bench and mutants: bench_and_mutants.rst
.. _Slice clock tree: slice_route.rst

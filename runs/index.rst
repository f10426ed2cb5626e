Run records
===========

Each run below was made from the commit that it names, with the flow's
thread count fixed at 8 (at 6 for slice run 3 and the top's second pass, at
4 for the finishing of the top's third pass).
The RTL was frozen at `RTL freeze`_ and changed again for the eleventh pass
(the commit handshake and the status synchronizers of the top). Timing is at the slow corner (SS, 0.63 V, 100 C)
with the fast corner loaded, 5% OCV (10% on the SRAMs), 27 ps setup and 8 ps
hold uncertainty, with ideal clocks up to placement and the built tree after
it.
Hold is not repaired before the clock tree. Rows marked sign-off give the
figures of a full sign-off run with its own extraction.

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
   * - `Slice routing`_, run 1, sign-off
     - slice
     - GDS
     - -39.5
     - -5,410
     - -3.3 (FF)
     - 0
     - 0
     - 5,444
   * - `Slice routing`_, run 2, sign-off
     - slice
     - GDS
     - -23.5
     - -308
     - -4.6 (FF)
     - 0
     - 0
     - 5,467
   * - `Slice routing`_, run 3, sign-off
     - slice
     - GDS
     - -9.6
     - -35
     - -1.3 (FF)
     - 0
     - 34 (pins on straps)
     - 5,439
   * - `Slice routing`_, run 4, sign-off of layout and timing only
     - slice
     - routed (GDS not streamed)
     - -29.7
     - -263
     - +7.9 (FF)
     - 0
     - 0 (router)
     -
   * - `Slice routing`_, run 5, sign-off
     - slice
     - GDS
     - -39.2
     - -212
     - +9.8 (FF)
     - 0
     - 0
     - 5,588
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
   * - `Top back end`_, first pass
     - top
     - global route (detailed route stopped)
     - -65.4
     - -2,935
     - -64.4 (not repaired)
     - 0
     - not routed
     -
   * - `Top back end`_, second pass
     - top
     - global route (detailed route stopped)
     - -125.4
     - -9,441
     - -38.3 (not repaired)
     - 0
     - not routed
     -
   * - `Top back end`_, third pass, sign-off before the ECO
     - top
     - detailed route
     - -135.5
     -
     - -96.8 (FF)
     - 0
     - 0 (router)
     -
   * - `Top back end`_, third pass finished without its ECO, sign-off
     - top
     - GDS
     - -135.5
     - -14,280
     - -139.9 (SS), -96.8 (FF)
     - 0
     - 1 rule (M4.W.3)
     - 4,952
   * - `Top back end`_, fourth-pass ECO trial (delay cells, 10 ps), sign-off
       of timing only
     - top
     - detailed route
     - -184.1
     - -30,900
     - -91.0 (SS), -87.1 (FF)
     - 0
     - 0 (router)
     -
   * - `Clock plan`_, top placement trial (scaled slice views), repaired
     - top
     - global route
     - -21.6
     - -53.0
     - -29.8
     - 0
     -
     -
   * - `Clock plan`_, slice run 6, stopped
     - slice
     - detailed route (49 passes)
     - -5.9 (global route)
     - -21.3
     - +4.9
     - 0
     - 24 (router, Rect Only)
     -
   * - `Clock plan`_, slice run 7, finished without ECO, sign-off
     - slice
     - final
     - +7.6
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 5,335
   * - `Clock plan`_, slice run 8 (frozen outline), stopped
     - slice
     - global route
     - -6.3
     - -15.1
     - +4.0
     - 0
     -
     -
   * - `Clock plan`_, slice run 8 with its ECO, sign-off
     - slice
     - final
     - +10.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 5,297
   * - `Clock plan`_, top pass 4 on slice run 8, stopped
     - top
     - repair after the tree (placement estimates)
     - +2.5
     -
     - -61.0 before repair (2,541 hold buffers)
     - global route did not converge
     -
     -
   * - `Clock plan`_, slice run 9, first ECO, sign-off
     - slice
     - final (stale GDS)
     - -19.9
     - -53.4
     -
     -
     -
     -
   * - `Clock plan`_, slice run 9, ECO with setup margin, sign-off
     - slice
     - final
     - +4.0
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 5,325
   * - `Clock plan`_, top pass 5 on slice run 9, stopped
     - top
     - repair on the routed guides
     - +0.4 (placement estimates)
     -
     - -78.3 before repair (3,444 hold buffers)
     - 0, then GRT-0232 in the incremental route
     -
     -
   * - `Clock plan`_, slice run 10, sign-off
     - slice
     - final
     - +19.8
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 5,320
   * - `Clock plan`_, top pass 6 trial on slice run 9, finished
     - top
     - final (two ECO rounds, finishing stage's extraction)
     - met
     - 0
     - +7.5
     - 0
     - 0 (router)
     -
   * - `Clock plan`_, top pass 6 on slice run 10, sign-off
     - top
     - final
     - +20.6
     - 0
     - +7.7 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,860
   * - `Release 1.0`_, slice, sign-off
     - slice
     - final
     - +19.1
     - 0
     - +9.5 (FF)
     - 0
     - 0 (36 of 154 windows)
     - 5,321
   * - `Release 1.0`_, top, sign-off
     - top
     - final
     - -7.7
     - -38.1
     - +9.9 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,850
   * - `Eighth pass`_, top, sign-off
     - top
     - final
     - +18.0
     - 0
     - +9.5 (FF)
     - 0
     - 0 (145 of 725 windows), 2 router markers
     - 4,874
   * - `Ninth pass`_, top, sign-off
     - top
     - final
     - +21.3
     - 0
     - +9.2 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,873
   * - `Tenth pass`_, top, sign-off
     - top
     - final
     - +16.6
     - 0
     - +8.8 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,867
   * - `Tenth pass`_, clean build's slice, sign-off
     - slice
     - final
     - +22.3
     - 0
     - +9.3 (FF)
     - 0
     - 0 (36 of 154 windows)
     - 5,318
   * - `Eleventh pass`_, slice, sign-off
     - slice
     - final
     - +22.7
     - 0
     - +9.2 (FF)
     - 0
     - 0 (36 of 154 windows)
     - 5,320
   * - `Eleventh pass`_, top, global route
     - top
     - global route
     - -50.5
     -
     -
     - 0
     -
     -
   * - `Eleventh pass`_, top, sign-off
     - top
     - final
     - +19.3
     - 0
     - +8.2 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,845
   * - `Twelfth pass`_, top, sign-off
     - top
     - final
     - +20.1
     - 0
     - +9.3 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,847
   * - `Thirteenth pass`_, slice, sign-off (clean build of 12c6260)
     - slice
     - final
     - +22.7
     - 0
     - +9.2 (FF)
     - 0
     - 0 (36 of 154 windows)
     - 5,320
   * - `Thirteenth pass`_, top, sign-off (clean build of 12c6260)
     - top
     - final
     - +20.1
     - 0
     - +9.3 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,847
   * - `Thirteenth pass`_, top, sign-off (b811c31)
     - top
     - final
     - +15.8
     - 0
     - +9.5 (FF)
     - 0
     - 3 router markers; 0 (145 of 725 windows)
     - 4,889
   * - `Fifteenth pass`_, slice, sign-off (clean build of cc715b2)
     - slice
     - final
     - +19.8
     - 0
     - +10.1 (FF)
     - 0
     - 0 (36 of 154 windows)
     - 5,320
   * - `Fifteenth pass`_, top, sign-off (clean build of cc715b2)
     - top
     - final
     - +20.1
     - 0
     - +9.0 (FF)
     - 0
     - 1 router marker; 0 (145 of 725 windows)
     - 4,881
   * - `Fifteenth pass`_, top, sign-off (ea3a382)
     - top
     - final
     - +20.1
     - 0
     - +9.0 (FF)
     - 0
     - 0 (145 of 725 windows)
     - 4,881

The records:

- `Trial synthesis`_
- `Slice placement`_
- `Top placement`_
- `Slice clock tree`_
- `Slice routing`_
- `Top back end`_
- `Bench and mutants`_
- `RTL freeze`_
- `Idle power`_
- `Clock plan`_
- `Release 1.0`_
- `Eighth pass`_
- `Ninth pass`_
- `Tenth pass`_
- `Eleventh pass`_
- `Twelfth pass`_
- `Thirteenth pass`_
- `Fourteenth pass`_
- `Fifteenth pass`_

.. _Trial synthesis: trial_synthesis.rst
.. _Slice placement: slice_placement.rst
.. _Top placement: top_placement.rst
.. _Bench and mutants: bench_and_mutants.rst
.. _Slice clock tree: slice_clock_tree.rst
.. _Slice routing: slice_route.rst
.. _Top back end: top_route.rst
.. _RTL freeze: rtl_freeze.rst
.. _Idle power: idle_power.rst
.. _Clock plan: clock_plan.rst
.. _Release 1.0: release.rst
.. _Eighth pass: eighth_pass.rst
.. _Ninth pass: ninth_pass.rst
.. _Tenth pass: tenth_pass.rst
.. _Eleventh pass: eleventh_pass.rst
.. _Twelfth pass: twelfth_pass.rst
.. _Thirteenth pass: thirteenth_pass.rst
.. _Fourteenth pass: fourteenth_pass.rst
.. _Fifteenth pass: fifteenth_pass.rst

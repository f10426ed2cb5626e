Fifteenth pass
==============

The fifteenth pass made one ``make signoff`` of commit cc715b2 (the flow of
7eadb55) from a clean checkout on this machine, found that its top's only
miss was one router marker that both of the ECO's reroutes had held to
their last iteration, added a stage that routes such a marker's nets again
around a block, and finished the top with it in the same clone and build
folder. Every stage ran at the thread count of 8.

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - cc715b2
     - ``make signoff`` in a new clone with an empty build folder: both
       levels from synthesis to GDS and their sign-off; the own checks
       were stopped once the top's result was read
     - the slice's stages in 67 min, the top's in 84 min after them
       (detailed routing 21 min, the ECO's reroutes 22 and 13 min), the
       top's sign-off run 30 min; SIGNOFF PASS
       pcd_slice, 28 passed; SIGNOFF FAIL pcd_top, 27 passed, failed:
       routing (one M2 marker) and the four pending rows of the thirteenth
       pass, under which nothing failed
   * - 9e4e0b6
     - the clone moved to the commit; ``make signoff-top``: the top's ECO
       stages from its routed database with the new last stage, the
       finished top and its views; its sign-off run was stopped at once,
       since ``signoff/pending`` still held the thirteenth pass's rows
     - the ECO stages in 58 min (the reroutes 25 and 13 min, the new stage
       6 min); the same edits as at cc715b2, and the new stage left no
       marker
   * - ea3a382
     - the pending rows removed; ``make signoff-top`` (nothing to
       rebuild); ``make handoff`` and ``make -k own-checks``, started at
       d27bfb5, whose checks are the same
     - SIGNOFF PASS pcd_top, 29 passed, in 30 min; every own check passes
   * - ea3a382
     - ``signoff run --record`` at both levels into folders of their own,
       on the same layouts
     - SIGNOFF PASS at both levels (the slice 27 passed, the top 28, the
       record check not compared while it writes); ``runs/signoff.csv``
       now holds both levels' figures of this build

No input of the slice's stages, nor of the top's stages before its ECO,
differs between cc715b2 and ea3a382, so make kept them; the ECO stages ran
again from the routed top because their stamp now covers the new stage's
script. The ECO made the same edits both times, as the stages repeat
exactly at a fixed thread count; a single clean ``make signoff`` of
ea3a382 was not made. The slice's sign-off run is the one of the clean
build.

The clean build on this machine
-------------------------------

This machine built another top than the fourteenth pass's, whose stages
before the clock tree came from the thirteenth pass's build on another
machine. The faults that the fourteenth pass found in its rebuild did not
recur:

.. list-table:: The top from its clock stage, clean build of cc715b2 here against the fourteenth pass's rebuild at 7eadb55
   :header-rows: 1

   * - figure
     - fourteenth pass
     - clean build here
   * - port registers from their mean after the clock stage, SS, estimates (ps)
     - -17.1 to +18.0, 6 buffers for late port registers
     - -26.4 to +15.0, 4 buffers
   * - first global route's wire (um)
     - 412,633
     - 404,651
   * - setup at the end of the global route stage, SS (ps)
     - -1,109.8 (a net sent round the symbol queue's SRAM)
     - -30.9
   * - detailed route: wire (um), markers
     - 383,809, 0
     - 355,621, 0
   * - the ECO's first round: setup before, cells added
     - -181, not recorded
     - -59.1, 219 cells added, 644 nets routed again
   * - the ECO's first reroute
     - 11 markers after 52 iterations, stopped
     - 1 marker from the 21st iteration to the 64th
   * - the ECO's second round
     - not reached
     - setup +14.3 ps after one pass on the extraction, +20.2 ps after
       two; 12 cells added; its reroute kept the marker to the 64th
       iteration

The guides of the global route stage were read net by net (a probe that
sums each net's guide boxes against its pins' half-perimeter, not part of
the flow): after the repair's incremental route the largest excess was
196.9 um, on a 77-pin net, and 44 nets had more than 100 um (5,166 um in
all), against 42 nets and 5,030 um after the stage's first route. No net was
sent round an SRAM. The causes of the fourteenth pass's detour and of its
wire growth were not found: that build's databases were on the machine
that this one replaced.

Trial: a full global route after the repair
-------------------------------------------

Since the incremental route gives the nets that the repair changed only
the tracks that the other nets left, a trial routed the whole top again
after the repair, on the clean build's database before the global route
stage. It read -10.9 ps at the stage's end against -30.9 ps, with about
the same guides (529,073 um against 529,742 um) and the same detailed
route (355,499 um, no marker). The ECO's first round then read -49.6 ps
before its repair, added 197 cells and routed 702 nets again, and its
reroute held 3 markers at its 32nd iteration when the trial was stopped.
The change was not taken into the flow: the detour that it is meant for did
not occur here, and the trial's ECO reroute did not converge sooner.

The marker and the new stage
----------------------------

Sign-off's routing check read one marker of the clean build, Metal Spacing
on M2 between the symbol queue's SRAM (``u_symbol_queue.u_sram.u_macro``)
and the ECO's slew-split net ``slew_split_first_net1910516`` at (133.26,
203.81) um. That net is a scan-enable net from a BUFx4f at (135.4, 247.6) um
to the SE pins of four registers and three clock gates down the SRAM's
east edge. Its
wire runs down the first M3 track outside the SRAM (x = 133.281 um, the
SRAM's edge at 133.252 um) and jogs on M2 to the next track; the jog's
line end, which encloses the via to M3 on that track, stands 15 nm from the
SRAM's M2 blockage. Each of the ECO's reroutes rips the net up in the same
tile and lays it back the same way: the first held the marker from its
21st to its 64th iteration, and the second kept it.

The ECO now ends with ``flow/route_clean.tcl``. It reads the last
reroute's router report and, for each marker, takes the wires off its
signal nets (never a clock net) and routes them again, 20 iterations at
most, with a block that is taken away after: the marker's box on its
layer, and for a marker against a cell or macro the gap along that side's
whole length, with the first track of the routing layer above beside the
side where that layer runs along it. It repeats for up to three rounds,
prints any marker that remains for sign-off's routing check, and fails if
a clock net's wire changed beyond the ECO's tolerance or if a line of the
report cannot be read. Three versions were tried on the clean build's ECO
result (trials, at 4, 8 and 6 threads in that order):

.. list-table::
   :header-rows: 1

   * - block
     - result
   * - the marker's box on M2
     - the jog moved 1.7 um down the same track, (133.26, 202.15) um
   * - the gap on M2 along the SRAM's whole east edge
     - the jog stayed at (133.26, 202.15) um, 1 nm into the block (a
       short with it); the second round had 20 markers after its first
       iteration when it was stopped
   * - the gap on M2 and the M3 track at x = 133.281 um, along the whole
       edge
     - no marker after the round's 20 iterations (7 after its first); every
       clock net kept its wire

Other nets run on the next M3 track (x = 133.317 um) beside the SRAM, so
the block stops one track short of them. The stage failed, as it should,
on a report with a box line that it cannot read and on a missing report;
``make route-clean-fault`` runs the first case on a copy of the top's ECO
result and is one of the own checks.

Sign-off
--------

The top's run at the final flow was made from the clone's root, which has
no locked limits beside it, so sign-off's lock check had nothing to compare
there; ``signoff lock`` in the workspace that holds them read LOCK PASS
(0 of 2 locked files missing or changed). The slice's run is the one of the
clean build.

::

    SIGNOFF PASS pcd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pcd_top (not signed off): 27 passed; failed: routing, clocks; not applicable: lock, frozen, antenna, rebuilt, faults      (cc715b2)
    SIGNOFF PASS pcd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults      (ea3a382)

At cc715b2 the clocks and routing checks failed on the four pending rows of
the thirteenth pass, under which nothing failed any more, and routing on
the one M2 marker. At ea3a382 the rows are gone and the routing check
reads no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - slice (clean build)
     - top at ea3a382
   * - setup at SS, hold at FF (ps)
     - +19.8, +10.1
     - +20.1, +9.0
   * - port skew at SS, core clock (ps)
     - 30.0 (limit 44.4)
     - 42.5 (limit 44.4)
   * - clock skew at SS, clock slew (ps)
     - 52.4, 21.5
     - 65.4, 37.6
   * - IR drop, power at TT
     - 0.45%, 38.3 mW
     - 1.37%, 170.1 mW
   * - wire length (um)
     - 193,915
     - 357,338
   * - router markers, DRC
     - 0; 0
     - 0; 0 in 145 of 725 windows
   * - mutants, line and branch coverage
     - 100%; 100%, 100%
     - 28 of 30, 17 of 20; 99.6%, 99.1%

The top's port skew stands 1.9 ps inside its limit. The wire length is
1.4% under the record of the thirteenth pass's top (362,427 um), within
sign-off's 2%, and the record check passed at both levels.
``runs/signoff.csv`` was then written from this build at both levels
(``signoff run --record``): the top's wire 357,338 um against 362,427 um,
setup +20.1 ps against +15.8 ps; the slice's setup +19.8 ps against
+22.7 ps, wire 193,915 um against 194,032 um.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model and simulations
     - pass: the model's checks, the four-state reset check and its fault
       case, the round trip on the RTL, the bench runs, the eight-lane bench
   * - scan shift
     - pass: 8 chains in the slice, 48 at the top; the broken-chain case
       fails as it should
   * - flat timing
     - pass in both modes, every register clock pin with a clock edge:
       setup +9.8 ps at SS, hold +21.5 ps at SS and +9.0 ps at FF, shift
       setup +718.7 ps at SS; the boundary +193.3 ps setup at SS and
       +14.2 ps hold at FF
   * - port budgets
     - pass: worst flat margin +14.2 ps (outputs, hold at FF), worst
       slice-alone margin +10.7 ps (residuals, hold at FF); the fault case
       fails as it should
   * - idle ratio
     - pass: 7.45% (5.109 of 68.611 mW at TT)
   * - cell mix
     - pass: SLVT 6.9% of the slice's cells and 10.1% of the top's (limit
       35%); utilization 59.0% and 92.1%
   * - clock figures
     - top registers 408.1 to 473.5 ps at SS (mean 447.5 ps, skew
       65.4 ps), slice clock pins at 169.1 to 170.5 ps; the slice's
       registers 264.0 to 316.4 ps (mean 294.0 ps, skew 52.4 ps)
   * - clock slew
     - pass at every tree pin: worst 54.5 ps in the slice and 53.5 ps at
       the top, at SS (limit 60 ps)
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices
   * - router-marker stage fault case
     - fails as it should, on the report line that it cannot read


Open items
----------

- The build was not made as one ``make signoff`` of the final flow from a
  clean checkout: the slice and the top up to its routed database come from
  the clean build of cc715b2, whose inputs for those stages are the same.
- The top's port skew is 42.5 ps against 44.4 ps, 1.9 ps inside the limit.
- The causes of the fourteenth pass's detour round the symbol queue's SRAM
  and of its wire growth were not found; neither recurred here.
- The ECO's reroutes still spend their iterations on a marker that they
  cannot clear (the first reroute from its 21st to its 64th iteration) before
  the new stage clears it.

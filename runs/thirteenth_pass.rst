Thirteenth pass
===============

The thirteenth pass made one ``make signoff`` of commit 12c6260 from a clean
checkout, mended the two faults that a clean build of the same commit had
shown on other machines, and rebuilt the top with the mends. Every run was
made at the thread count of 8.

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - 12c6260
     - ``make signoff`` in a new clone with an empty build folder: both
       levels from synthesis to GDS, their sign-off and the own checks
     - 3 h 37 min, with other runs beside it; SIGNOFF PASS pcd_slice, 29
       passed; SIGNOFF PASS pcd_top, 30 passed; every own check passes.
       The top repeats the twelfth pass's to the last figure (setup
       +20.102 ps, hold +9.344 ps, wire 355,526 um, 169.97 mW)
   * - 77eec27
     - the top from its floorplan, with a tie cell for each load, in a
       second build folder that took the slice and the top's synthesis from
       the first (their inputs are unchanged), and
       ``make signoff-top SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL, 26 passed: setup -2.9 ps at SS on 3 of 14,704
       endpoints (8.7 ps in all), ``u_hub.difference[235]_reg`` to
       ``u_hub.rounded[124]_reg``; port skew 49.8 ps against 44.4 ps (89 of
       668 port registers over); and levels, since that build folder did
       not yet hold the slice's sign-off run
   * - b811c31
     - the top's ECO stages again from its routed database, with the second
       round's setup repair read on the extraction, and
       ``make signoff-top SIGNOFF_ARGS=--record``, ``make handoff`` and
       ``make -k own-checks``
     - SIGNOFF FAIL pcd_top, 27 passed; failed: clocks (port skew) and
       routing (three router markers); the sign-off run 24 min

Constant nets at the top
------------------------

Synthesis maps each kind of constant to one tie cell. At the top that is a
single ``TIELOx1_ASAP7_75t_L`` (``_17883_``) with 62 loads: the buffers that
drive the unused bits of ``apb_prdata``, the symbol queue SRAM's unused
write-data pins and gates in the register block. The flow placed it among
them, and no stage bounded the net. In the clean build of 12c6260 on this
machine the finished net has 25 loads after the flow's edits and reads
209.3 ps at SS at ``_17909_/A``, 84% of the 250 ps limit, and sign-off
passes. A clean build of the same commit on two other machines routed
another top (wire 363,950 um against 355,526 um here), on which this net
read 523.9 ps at SS, 438.6 ps at TT and 404.8 ps at FF on ``_17910_/A``
and ``_17921_/A``, with 42 pins over the limit, and sign-off failed on it
and on the wire length's record.

The top's floorplan now gives each load its own tie cell
(``repair_tie_fanout``), which global placement puts beside it, and the
stage fails if any tie cell drives other than one load. It made 62 tie
cells. With the repair left out, the stage stopped on ``_17883_`` with 62
loads. No build of this pass was made on another machine, so the mend is
seen to bound the net here only.

Second round of the top's ECO
-----------------------------

The tie cells changed the top's placement, and the top built at 77eec27
missed setup at sign-off by 2.9 ps, and port skew (below). The second round of the ECO had read
+20.2 ps on that path after its setup repair, while its own extraction,
read again on the same edited database, gave +0.1 ps: the resizer times a
resized cell's nets on global-routing estimates, not on their extracted
wires. The reroute then gave -2.9 ps. On the finished top, a trial of a
loop that reads the extraction again after each pass read +13.8 ps after
one pass and +20.4 ps after two. The second round now repeats its setup
repair on the extraction, up to three passes, until the core clock's worst
path meets the 20 ps margin there. In the rebuild at b811c31 it read
+0.1 ps after the first pass and +20.2 ps after the second, and sign-off
read +15.8 ps.

Sign-off
--------

The runs were made from the clones' roots, in the workspace that holds the
locked limits, so the lock was compared. The slice's run is the one of the
clean build of 12c6260; the later top runs judged the same slice.

::

    SIGNOFF PASS pcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pcd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults      (12c6260)
    SIGNOFF FAIL pcd_top (not signed off): 27 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, faults, record      (b811c31)

.. list-table::
   :header-rows: 1

   * - figure
     - top, clean build of 12c6260
     - top at b811c31
   * - setup at SS, hold at FF (ps)
     - +20.1, +9.3
     - +15.8, +9.5
   * - port skew at SS, core clock (ps)
     - 29.5 (limit 44.4)
     - 49.9, 89 of 668 port registers over
   * - clock skew at SS (ps)
     - 78.1
     - 74.3
   * - clock slew at the registers, TT (ps)
     - 39.5
     - 47.6
   * - IR drop, power at TT
     - 1.37%, 170.0 mW
     - 1.37%, 170.0 mW
   * - wire length (um)
     - 355,526
     - 362,430
   * - mutants, coverage
     - 28 of 30, 17 of 20; 99.6%, 99.1%
     - 28 of 30, 17 of 20; 99.6%, 99.1%
   * - router markers, DRC
     - 0; 0 in 145 of 725 windows
     - 3 on M6; 0 in 145 of 725 windows

The late port registers are the symbol queue's skid registers under the
split gates ``_31834__split2``, ``_31834__split3`` and ``_31833__split3``.
The clock ECO read them up to 51.3 ps after the mean and moved the three
gates to ``clock_segment5410``, 21 to 29 um away, for an estimated 20.2 ps.
On the routed result they are still 49.9 ps after the mean at sign-off.
On the flow's extraction the gates now hang on the output of
``clock_repeater5427``, which takes 41.8 ps at SS with its four loads
(15.8 fF); the move's estimate did not count the wire and load that the
gates add to the net they join. The stage run again on the
finished top reads them 40.8 to 41.5 ps after the mean on the flow's
extraction and finds no net up the tree within 55 um that serves.

The three markers lie where the wire of ``_06529_`` and the ECO's slew-split
net ``slew_split_second_net710674`` meet ``u_slice3``'s west edge on M6, at
(144.9, 127.4) um, after the ECO's reroute. The build at 77eec27 had none.

``runs/signoff.csv`` holds the top's figures from the run at b811c31 and
the slice's from the clean build of 12c6260.

Own checks
----------

The own checks ran on the top at b811c31 with the slice of the clean build
(``make -k own-checks``, and ``make -k cell-mix clock-figures clock-slew``
beside it on the same layouts). Every own check passes on it, as they all
did on the clean build of 12c6260 (whose figures are the twelfth pass's).

.. list-table::
   :header-rows: 1

   * - check
     - result at b811c31
   * - model and simulations
     - pass: the model's checks, the four-state reset check and its fault
       case, the round trip on the RTL, the bench and the eight-lane bench
   * - scan shift
     - pass: 8 chains in the slice, 48 at the top; the broken-chain case
       fails as it should
   * - flat timing
     - pass in both modes: setup +10.0 ps at SS, hold +26.0 ps at SS and
       +7.3 ps at FF, shift setup +659.6 ps at SS; the boundary +168.3 ps
       setup at SS and +7.3 ps hold at FF
   * - port budgets
     - pass: worst flat margin +7.3 ps (outputs, hold at FF), worst
       slice-alone margin +10.2 ps (residuals, hold at FF); the fault case
       fails as it should
   * - idle ratio
     - pass: 7.33% (5.021 of 68.500 mW at TT)
   * - cell mix
     - pass: SLVT 6.9% of the slice's cells and 10.5% of the top's (limit
       35%); utilization 59.0% and 92.1%
   * - clock figures
     - top registers 428.1 to 502.4 ps at SS (mean 452.5 ps, skew
       74.3 ps); the slice's 263.8 to 315.6 ps (mean 293.4 ps)
   * - clock slew at every tree pin
     - pass at both levels, both modes and every corner: top worst 53.2 ps
       at SS (``u_hub.input_psum[0][182]_reg/CLK``), 0 of 10,804 pins
       over; slice worst 55.8 ps
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices, in the all-ones and the random
       run

Open items
----------

- The two mends make the top's result less sensitive to the machine, but
  no build of this pass was made on another machine, and builds there are
  not known to repeat the ones here.
- The second ECO round's loop bounds only the core clock's worst path on
  its extraction before the reroute; the reroute of the resized cells'
  nets can still move it by a few picoseconds (2.9 ps in the build at
  77eec27).
- No ``--release`` run was made in this pass.

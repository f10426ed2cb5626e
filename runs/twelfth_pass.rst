Twelfth pass
============

The twelfth pass rebuilt the top from its routed database of the eleventh
pass, through the new clock ECO stage (commit d866160), in the same clone
and build folder at the thread count of 8. The slice is the eleventh pass's
(built at a05aab4, SIGNOFF PASS with 28 passed); none of its layout inputs
changed, so make kept every slice stage and its sign-off stands.

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - d866160
     - ``make signoff-top SIGNOFF_ARGS=--record``: the top's ECO stages
       from its routed database (the clock ECO's extraction, edits and
       reroute, then the timing ECO's two rounds), the finished top, its
       GDS, views and hand-off, and its sign-off
     - the top in 33 min from its routed database (the clock ECO's reroute
       6 min, the timing ECO's reroutes 14 and 7 min); SIGNOFF FAIL, 28
       passed, on clocks alone: the pending row for the port skew had
       nothing left to fail under it
   * - 8314839
     - the pending row removed; ``signoff run -j 8 --record`` on the top
       into a folder of its own, on the same layout; the own checks on
       the layout (``make -k scan-shift flat-timing port-budgets
       port-budgets-fault idle-ratio cell-mix clock-figures clock-slew
       roundtrip-netlist``), and the model and simulation checks at
       d866160
     - SIGNOFF PASS pcd_top, 29 passed; every own check passes

Clock ECO
---------

The eleventh pass's top failed sign-off on port skew: the 32
``sgn_tdata[31:0]`` registers behind the clock gate ``_31169_`` clocked
62.3 ps after the port registers' mean at SS, against 44.4 ps. Its own
clock-slew check failed on three repeater inputs at up to 73.2 ps at SS.
Both sit beside the sign queue's SRAM. The clock stage had cut the wire from
a tree buffer north of the SRAM to a leaf buffer in its west lane with two
repeaters on the straight line between them, which the legalizer put on
either side of the SRAM, and the router took the wire between those two
repeaters 104.7 um (83.0 um of it on M7) for 37 um between its pins. The
net of ``clock_split5386`` reached from the east lane to three repeaters in
the west lane and north of the SRAM, and took 94.2 um of wire for loads
within about 30 um. The clock stage works on placement estimates and saw
neither; the gate also found no net up the tree within its 50 um move
limit.

The new stage (``flow/clock_eco_top.tcl``, then ``flow/clock_eco_route.tcl``)
works on the routed top's extraction before the timing ECO, by two rules:

- registers on port paths of the core clock that clock more than 80% of the
  port-skew limit (35.5 ps) after their mean at SS take their clock gate, or
  their leaf buffer where they have none, up the tree to the net that
  brings them nearest the mean, within 40 um, or within 55 um where no
  nearer net brings them within the target;
- clock pins over 95% of the 60 ps slew limit (57 ps) are grouped by
  location (10 um), and each group takes a copy of its driver on the same
  input net, beside the group's load nearest its centre; where every load
  is slow, the first group takes the driver itself.

Only the edited nets are routed again; the other clock nets are listed
where the reroute changed them, and a clock net left without a wire fails
the stage. Here the stage read 681 port registers with a mean of 453.2 ps at
SS, and did this:

- ``_31169_`` (its registers 67.7 ps after the mean) moved up 43.9 ps to
  the output net of ``clock_repeater5330``, 50.3 um away; the nearest net
  up the tree, 35.4 um away, would have left them 44.7 ps after the mean (a
  trial of the stage);
- the net of ``clock_split5386`` gave its two west-lane repeaters one copy
  of its driver and the repeater north of the SRAM another;
- a trim BUFx2 whose two registers lie 40 um apart moved beside one of
  them, and a copy took the other. A first trial that moved the buffer
  beside one register left the other at 67.4 ps, which is why the loads
  are grouped.

The reroute kept the wires of all 1,940 clock nets that the stage did not
edit and left no DRC marker. In the timing ECO that followed, the first
round split 82 slow nets and added 298 cells, and the second added 17; its
clock-wire check found 19 clock nets changed within the tolerance and one
rerouted beyond it, whose load moved -0.45 ps against -0.76 to +2.33 ps on
the others.

Sign-off
--------

Both runs of the top were made from the clone's root, in the workspace
that holds the locked limits, so the lock was compared.

::

    SIGNOFF PASS pcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh pass
     - twelfth pass
   * - setup at SS, hold at FF (ps)
     - +19.3, +8.2
     - +20.1, +9.3
   * - shift-mode setup at SS (ps)
     - +747.0
     - +747.1
   * - port skew at SS, core clock (ps)
     - 62.3 (limit 44.4)
     - 29.5
   * - clock skew at SS (ps)
     - 102.0
     - 78.1
   * - clock slew at the registers, TT (ps)
     - 39.9
     - 39.5
   * - IR drop, power at TT
     - 1.37%, 170.0 mW
     - 1.37%, 170.0 mW
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC
     - 0 in 145 of 725 windows
     - 0 in 145 of 725 windows

The port skew's worst register at SS is now an early one
(``u_channel_loader.entry_data[0][56]_reg``, 29.5 ps before the mean); at
FF it is ``u_sign_queue.sgn_tdata[1]_reg``, 21.7 ps after the mean.
``runs/signoff.csv`` holds the top's figures from the second run and the
slice's from the eleventh pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model and simulations (at d866160)
     - pass: the model's checks, the four-state reset check and its fault
       case, the round trip on the RTL, the eight-lane bench
   * - scan shift
     - pass: 8 chains in the slice, 48 at the top; the broken-chain case
       fails as it should
   * - flat timing
     - pass in both modes, every register clock pin with a clock edge:
       setup +17.3 ps at SS, hold +24.9 ps at SS and +9.2 ps at FF, shift
       setup +747.1 ps at SS; the boundary +201.4 ps setup at SS and
       +15.0 ps hold at FF
   * - port budgets
     - pass: worst flat margin +15.0 ps (outputs, hold at FF), worst
       slice-alone margin +10.2 ps (residuals, hold at FF); the fault case
       fails as it should
   * - idle ratio
     - pass: 7.35% (5.032 of 68.502 mW at TT)
   * - cell mix
     - pass: SLVT 6.9% of the slice's cells and 10.1% of the top's (limit
       35%); utilization 59.0% and 92.0%
   * - clock figures
     - top registers 421.5 to 499.6 ps at SS (mean 456.1 ps, skew
       78.1 ps), slice clock pins at 173.8 to 174.7 ps; the slice's are
       the eleventh pass's
   * - clock slew at every tree pin
     - pass at both levels, both modes and every corner: top worst 56.0 ps
       at SS (``u_hub.rho_symbol[1][196]_reg/CLK``), 0 of 10,755 pins over;
       slice worst 55.8 ps
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices, in the all-ones and the random
       run

Open items
----------

- The top was rebuilt from its routed database, not by one ``make signoff``
  from a clean checkout: builds at 8 threads are not repeatable (tenth
  pass, Clean build), so a clean build places and routes another top, and
  the clock ECO's rules were seen at work only on this one.
- The clock ECO has no fault case of its own. The clock-wire check that it
  shares with the timing ECO has one (``make eco-clock-wires-fault``); its
  effect on the tree is judged by sign-off's clocks check and the own
  clock-slew check.
- The worst clock pin at SS (56.0 ps) is a register of a trim net that the
  stage left under its 57 ps target on its own extraction, 4 ps below the
  limit.
- No ``--release`` run was made in this pass.
- The ECO's clock-arrival check still judges a rerouted clock net against
  the range of the other clock loads (tenth pass).

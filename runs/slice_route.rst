Slice routing
=============

The slice was taken from placement to a routed, filled and streamed layout
three times, and sign-off ran in full on each. Run 1 used the flow of the
first clock-tree record with the macros moved onto the M4 tracks. Run 2
added the branch push and leaf trim, the SRAM clock buffers, the ungated
registers set ahead, repair on global-route wires, the routed ECO stage and
the wider M5 straps; it is the slice flow of commit 061e8a3, and run 1 was
made before those changes and is described by them. Run 3 added the clock-gate
split, the gradient lead, the residual budget and the pin column (section Run
3 below). The layout of run 3:

.. image:: pcd_slice_final.png
   :width: 420

Cause and fix
-------------

Run 1 routed clean at last: with each SRAM's y a multiple of the M4 pitch the
pin warnings went away, and detailed routing ended with no violation after
about 14 minutes on 8 threads. Its sign-off run then showed five misses.

- Setup -39.5 ps at SS on ``res_valid`` into a clock-gate enable. The gate
  sits about 190 ps before the registers' mean in the tree, so the port's
  311 ps inside the slice shrink to about 120 ps, and the enable was driven
  by a NOR2x1 over 10 fF of wire. Repair on placement estimates never saw it.
- Port skew 58 ps at SS: the ungated ``clk_en`` register sat 58 ps after the
  mean. Its branch is a chain of buffers, while the gated registers sit behind
  long tree wires, which the placement estimate overstates by about 30 ps.
- Clock slew 81 ps at TT on 28 pins, where one BUFx2 of the trim drove a
  large leaf, and 27 signal pins over 0.32 ns of slew on one long net.
- Every netlist simulation stopped at the hub's check in the first cycles,
  before the reset had reached it (fixed in the RTL's checks).
- Mutants 83.3%: the extra bench had dropped out of the configuration.

A further cause only showed when the flow's own extraction was compared with
sign-off's: the technology LEF gives the cuts no resistance, so the flow read
the clock mean at 327 ps where sign-off read 440.7 ps. The flow now gives the
cuts the platform's figures before extraction, and its mean equals
sign-off's.

Run 2 moved the ungated registers 30 ps ahead of the estimated mean, repaired
once more after global route (1,797 threshold swaps, 58 buffers), and ran
the ECO stage on extracted wires: 263 cells resized and 16 hold buffers, from
-78.5 ps to -20.9 ps in the ECO's own view, then a full reroute.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 1
     - run 2
   * - setup WNS SS / TT / FF (ps)
     - -39.5 / +57.6 / +114.7
     - -23.5 / +71.0 / +120.4
   * - setup endpoints missed, TNS
     - 360, -5.41 ns
     - 32, -0.31 ns
   * - hold WNS FF (ps)
     - -3.3 (4 endpoints)
     - -4.6 (3 endpoints)
   * - clock latency, skew at SS (ps)
     - 440.7, 92.8
     - 456.6, 85.8
   * - port skew at SS (ps, limit 44.4)
     - 58.3 (``clk_en`` register)
     - 50.3 (21 ``residual_b`` registers)
   * - clock slew at TT (ps, limit 60)
     - 80.6 (28 pins)
     - 89.6 (7 pins)
   * - signal slew over 0.32 ns
     - 27 pins
     - none
   * - power (mW), IR drop
     - 38.1, 0.25%
     - 38.4, 0.20%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - utilization, placed cells
     - 59.9%, 47,748
     - 60.1%, 47,957
   * - netlist simulations
     - 0 of 24
     - 24 of 24
   * - mutants (all, control)
     - 83.3%, 95.0%
     - 100%, 100%

Hold repair added 3,381 buffers after the tree, 141 after global route and
16 in the ECO. Most of them are on the inputs, whose minimum input delay of 0
against the mean register meets 5% of OCV on about 260 ps of tree at FF. Over
the east SRAM column 134 nets cross on M6 against 1,320 tracks (design review
R11), and none cross the west column.

What failed or was left
-----------------------

The ECO stage could not keep the routed wires. Its first form, an
incremental global route with the touched nets rewired, made the detailed
router route every net again over the old wires (387,000 markers in a
trial). The resizer then crashed twice in the global router's callbacks
(SIGSEGV in ``getPinGridPositions`` and ``addDirtyNet``) until the edits ran
in a session without routing layers. The stage now removes every signal wire
and routes the whole slice again, about 15 minutes.

Still open after run 2: setup on the same clock-gate enable (-23.5 ps), port
skew on the latest leaf (50.3 ps), clock slew on one psum leaf (89.6 ps) and
hold on three inputs (-4.6 ps). The ECO saw the setup miss at -20.9 ps and
could not close it by sizing, since the path is the port, an input buffer, an
inverter and a NOR2. The leaf trim targets the latest leaf minus 5 ps, and
the residual registers' leaf came out 50 ps after the mean once routed.

Run 3
-----

Run 3 is the slice flow of commit 78ae9ff (its power-grid comment aside),
made with the thread count at 6 where the other runs used 8. It changed:

- Clock-gate split: 13 gates with more than 48 registers became 40, each
  among its own group of registers (specification, Clock gating). The
  residual gates now clock shortly before their registers, so the enable
  from ``res_valid`` meets its budget, and the register insertion fell from
  477 to 417 ps at SS after the tree.
- Residual budget: ``res_*`` give the top 450 ps and keep 411 ps, since they
  feed the residual registers' gate (specification, Port budgets).
- Gradient lead: the trim leaves the gradient registers up to 40 ps ahead;
  it reached 19 ps after the tree (397.1 against a mean of 416.2 ps) and 26
  ps extracted. Without it the global route read -58.3 ps on the step unit,
  with it -50.1 ps on the same placement.
- ECO hold margin 10 ps, and the pin column: M1 and M3 blocked within 0.2 um
  of the port edge and M5 there across each M4 pin, 0.6 um pins, and the M5
  straps 2 um clear of the edge.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 2
     - run 3
   * - setup WNS SS / TT / FF (ps)
     - -23.5 / +71.0 / +120.4
     - -9.6 / +116.5 / +169.7
   * - setup endpoints missed, TNS
     - 32, -0.31 ns
     - 5, -35 ps
   * - hold WNS FF (ps)
     - -4.6 (3 endpoints)
     - -1.3 (1 scan path from a gradient register)
   * - clock latency, skew at SS (ps)
     - 456.6, 85.8
     - 393.8, 48.3
   * - port skew at SS (ps, limit 44.4)
     - 50.3
     - 26.3 (passes)
   * - clock slew at TT (ps, limit 60)
     - 89.6
     - 50.5 (passes)
   * - power (mW), IR drop
     - 38.4, 0.20%
     - 38.4, 0.24%
   * - DRC, router markers
     - 0, 0
     - 34, 0
   * - routing shorts, LVS
     - none, passes
     - 51 pins on the M6 straps, fails
   * - utilization, placed cells
     - 60.1%, 47,957
     - 59.9%, 47,517

Repair added 2,893 hold buffers after the tree, 27 after global route and
124 in the ECO. The ECO took setup from -17.4 to -1.2 ps in its own view;
its full reroute (25 minutes on 6 threads) moved the step unit's paths to
-9.6 ps again.

The pins' 0.6 um reached 0.06 um into the core, where the M6 straps end:
sign-off found 51 M6 pins touching a strap (routing), two shorts between the
supplies and six ``ld_data`` pins (LVS) and 34 M6 bend and spacing markers
(DRC). Neither the flow's router nor the floorplan check looks at pins
against straps. The pins are now 0.48 um long and end 0.06 um short of the
core (commit dee6bc6); no run has taken that change yet.

Pin column
~~~~~~~~~~

Four forms were tried on the way to run 3, each judged by the detailed
router's markers.

- M3 and M5 blocked 1 um along the edge, over the whole 0.4 um pins: the
  router stalled at 2,087 markers after 57 passes, 1,101 of them
  rectangle-only on M4 and 1,044 on M6. With both vertical layers blocked
  over a pin, only a wire on the pin's own layer can reach it, and M4 and M6
  are rectangle-only.
- M1, M3 and M5 blocked 0.2 um along the edge, with 0.4 um and then 0.6 um
  pins, and then with the M5 straps moved clear: about 600 rectangle-only
  markers on M6 after two or three passes each; these were stopped there.
  A run with no blockage at all read 669 such markers after three passes
  and 0 after twelve, so these three were stopped too early to judge.
- Run 3's form: 8,462 markers after the first pass and 0 after eight.

With run 3's slice the top's global route and pin access ran again. Pin
access failed on ``cfg_beta[1]`` of every slice as before (DRT-0073), with
the slice's wiring kept out of the pins' outer 0.2 um, so that failure does
not come from the slice's wiring (runs, Top back end).

A run with run 3's flow but no pin column (the first floorplan, 0.3 um strap
offset) routed to 0 markers too; its ECO left -14.4 ps, and it was stopped
during the ECO's reroute.

Still open after run 3: the step unit's multiply (-9.6 ps), one scan hold
path (-1.3 ps) and the pins on the straps. The multiply takes tau times the
24-bit gradient and its rounding in one cycle; the worst path now starts at
a ``tau`` register, which the lead does not move.

Run 4
-----

Run 4 took run 3's placement with the 0.48 um pins (commit dee6bc6) from the
clock tree on, with the tau registers 20 ps ahead, the decrement registers
20 ps behind and an ECO hold margin of 20 ps (the flow of commit 28d881a,
thread count 8). Detailed routing ended with no marker after five
optimization passes (20 minutes), so the shorter pins clear the strap ends.
The ECO added 1,937 hold buffers (1.7% of the area) and read +0.1 ps of
setup in its own view.

Sign-off ran on the routed database with ``--only`` for the checks that read
the layout and timing: clocks, electrical, parasitics, power and hold passed,
and routing passed but for the pending row. The GDS was left from an older
run, because the make target of that run streamed only the top, so its LVS
failed on the GDS itself and DRC was stopped; neither says anything about
run 4. Setup missed by 29.7 ps at SS on tau into the decrement. The tree had
set the decrement registers 30 ps after the mean, but the ECO swapped the
BUFx2 trim on their ten-pin leaf for a BUFx4 (for clock slew) and so moved
them to 7 ps before it. The trim now picks its buffer by the leaf's load, and
the ECO no longer swaps it (commit f2798ac).

Run 5
-----

Run 5 is the slice flow of commit d049274 from floorplan to GDS, thread
count 8, and sign-off ran on it in full (``--record``). Its pins are the
first change: all 733 are M6 pins one wire wide (0.032 um) on every second
M6 track, since the top's router reaches a block's pin only along the pin's
own track (runs, Top back end, Pin access). The trim now sizes its buffers
by the leaf's load, and the ECO leaves them alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (sign-off)
     - run 5 (sign-off)
   * - setup WNS SS (ps), endpoints, TNS
     - -9.6, 5, -35 ps
     - -39.2, 16, -212 ps
   * - hold WNS FF (ps)
     - -1.3
     - +9.8
   * - clocks (port skew, slew, latency)
     - pass
     - pass
   * - register insertion at SS, flow's extraction (ps)
     - 394 mean, 48 skew
     - 475 mean, 76 skew
   * - routing, DRC, LVS
     - 51 shorts, 34 markers, fails
     - clean, clean, passes
   * - power (mW), cell area (um2)
     - 38.4, 5,439
     - 38.5, 5,588
   * - ECO hold buffers
     - 124
     - 2,149

Detailed routing ended with no marker after 24 passes (32 minutes) and the
ECO's reroute with none either. Sign-off failed only on the pending rows of
routing, DRC and LVS, which this run closed, and stays open on setup.

The step unit's multiply is still the worst path, now at -39.2 ps. The tree
set the tau registers 21 ps ahead and the decrement registers 30 ps behind
on placement estimates, but extracted, the whole tree came out about 60 ps
later than estimated and 28 ps wider, and ``tau[7]`` clocked at 497 ps
against 430 ps for ``decrement_q[11]``. The larger trim buffers load their
branches more than the placement estimate shows. This was the third attempt
to close the path by clock skew (a gradient lead, then tau and decrement
added, then the trim sized by load), and none held after extraction. What
remains is a second pipeline stage in the step unit, which after RTL freeze
is an ECO.

Run 5's GDS was streamed again after the stream began to give each level's
via cells the level's name (commit 95e1884; the slice's via
``VIA45_1_2_58_58`` had merged by name with the top's of another shape).
Only the via cells' names changed. The full sign-off run on it (``signoff
run -j 6 signoff/pcd_slice.toml --record``) is SIGNOFF OPEN: 26 checks
pass, slack stays open on the step unit (-39.2 ps), and its figures in
runs/signoff.csv are unchanged. A second DRC draw (``--only drc --seed 2``)
also passes.

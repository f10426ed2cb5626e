Top back end, first pass
========================

The top was taken from the routed slice's views through the clock tree,
timing repair and global route at the flow of commit a695873. Detailed
routing stops in pin access, so the top has no routed database, no GDS and
no sign-off figures from extracted wires yet.

Clock tree
----------

The first attempt left the slices on the tree builder's macro tree. It
balanced their clock pins with the top's registers, so the slices' own 420
ps of insertion came on top: their registers clocked about 420 ps after the
top's, and repair stopped after 5,712 hold buffers (RSZ-0060). A second
attempt trimmed the slices' pins as if they were registers, because a
hardened block reads as a sequential cell through its timing view.

The tree is now built with the slices off it. They are tapped at the clock
port through one buffer at the die centre, and the top's registers are
delayed, ahead of whole branches and at their leaves, to at least the
slices' register arrival (design review R7).

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean and skew (ps)
     - slice clock pins (ps)
     - slice insertion, from its views (ps)
     - slice registers (ps)
   * - SS
     - 595.3, 54.3
     - 171
     - 420.8
     - 592
   * - FF
     - 350.0, 35.3
     - 106
     - 251.2
     - 357

These are placement estimates after the tree, with 6,205 top registers.
143 branch pushes and 1,146 leaf trim buffers did the delaying.

Repair and global route
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells added
   * - clock tree
     - -199.0
     - -90.9
     -
   * - repair on placement estimates
     - -46.9
     - +3.9
     - 8 buffers, 138 hold buffers, 459 resized
   * - global route, repaired on its guides
     - -65.4
     - -64.4 (not repaired here)
     - 128 buffers, 963 resized

With the slices' registers lined up, hold repair after the tree needed 138
buffers, where the first attempt had run out at 5,712. The global route had
no overflow on any layer (M3 46.4% and M5 43.8% used, the most) and 393,926
um of wire. On its guides the top read 2,008 hold misses down to -71 ps,
against +3.9 ps on placement estimates, and their repair ran for more than
15 minutes, so hold at the top is left to the ECO stage on extracted wires.
The slice's runs showed the guides to read setup about 40 ps worse than
extraction.

Detailed routing
----------------

Pin access fails on one pin of every slice::

    [ERROR DRT-0073] No access point for u_slice0/cfg_beta[1] (pcd_slice).

The fault is in the slice. Its router ran the nets of neighbouring pins
along the port edge, on M5 at x = 104.17 to 104.27 um with short M4 jogs
(cfg_beta[3], sign_data[5], sign_data[21], ctl_set[3] among them), within
the pins' 0.4 um column. Around cfg_beta[1] (y = 128.0 to 130.1 um in the
slice) this leaves no room on the pin's own track. It is not the top's grid:
with the spine straps stopped 2 um short of the slices, with the two M7
straps over the pin removed in a scratch copy, and with an abstract written
without bloating, pin access failed the same way. The fix belongs in the
slice's floorplan: routing blockages on M3 and M5, the vertical layers, in a
strip about 1 um wide along the port edge, so that every pin's net runs
straight in before it turns. It needs a new slice run and was not made in
this round.

Sign-off on the global-route database
-------------------------------------

The command ran in full on the global-route database (``-D
stage=global_route``). It passed lock, design, bench (16 runs), coverage,
mutants, the netlist simulations (24 of 24 on the synthesized netlist),
equivalence, rtl, structure, crossings, macros, grid, placement, size and
goals. Everything that needs routed wires could not run: routing found
33,599 of 33,656 signal nets open, extraction found no routed net (so
slack, clocks, electrical, sdc, constrained, exceptions, corners and
parasitics), and drc, lvs, power and ir had no GDS or parasitics. Each is an
open item of the top.

Not run at the top: detailed routing, the ECO, finishing, GDS, a sign-off
run on a routed database, flat timing on final netlists and the idle ratio
on them.

Second pass, with slice run 3
-----------------------------

The top ran again from floorplan to pin access on the views of slice run 3
(flow of commit 78ae9ff, thread count 6), to test the slice's pin column.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - clock-gate copies
     - none
     - 119
   * - top registers at SS, mean and skew (ps)
     - 595.3, 54.3
     - 525.4, 61.4 (533.1 over all 6,205 registers)
   * - slice registers at SS / FF (ps)
     - 592 / 357
     - 525 / 317, against a top mean of 306 at FF
   * - hold buffers after the tree
     - 138
     - 3,214
   * - setup WNS after repair, after global route (ps)
     - -46.9, -65.4
     - -46.7, -125.4

Pin access failed on ``cfg_beta[1]`` of every slice as in the first pass
(DRT-0073), though the slice now keeps its own vias and M5 runs out of the
pins' outer 0.2 um. The cause is therefore not the slice's wiring. The pin
is an M4 pin at y = 129.19 to 129.26 um in the slice; in ``u_slice0`` it
lies at x = 104.27 to 104.87, y = 275.26 to 275.33 um, under the end of a
VDD strap on M7 (x = 104.73 to 105.28 um, ending at y = 276.54 um) and its
V7 to the M8 strap at y = 274.94 to 276.54 um. The first pass found access
failing also with the M7 straps over the pin removed; the next step is the
router's own pin-access report for this pin. The slices' registers clock
about 10 ps after the top's at FF in this pass, which gave 3,214 hold
buffers; the trim's floor is set at the slow corner only.

Pin access
----------

The router's pin access ran again on its own, on a DEF of the second pass
with the slice's abstract varied one change at a time (about 3 minutes a
run). Removing the M4 obstruction, shortening the pins to 0.48 um and
swapping the shapes of ``cfg_beta[1]`` and ``cfg_beta[3]`` changed nothing,
but moving ``cfg_beta[1]`` to the end of the abstract's pin list moved the
error to ``cfg_beta[3]``. The error names the first M4 pin of the list
because DRT-0073 ends the pin loop of an instance, so every later pin goes
unreported. With all M4 pins left unconnected, pin access completed.

Every M4 pin fails for the same reason. The abstract covers M5 over the
whole slice, so no via can reach an M4 pin from above, and M4 is
rectangle-only, so a 0.024 um wire on a 0.072 um pin is not a legal shape
either. The M6 pins pass because M7 is open above them. Pin access passed in
full with the M4 pins one wire wide (0.024 um) on their tracks and the
slices moved onto the top's M4 tracks (north slices at y = 146.064 um, south
ones at 0.564 um). Both are now in the flow (commit 28d881a). The floorplan
check's rule that some track lies wholly inside every macro pin now binds the
slices' M4 pins at the top as it binds the SRAMs' pins.

Third pass, with slice run 5
----------------------------

The top ran from floorplan on the views of slice run 5 (flow of commit
d049274, thread count 8), with every slice pin on the top's M6 tracks and the
trim's floor raised for the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - slice registers at SS / FF (ps)
     - 525 / 317
     - 613 / 372
   * - top register mean at SS / FF (ps)
     - 525.4 / 306.4
     - 633.4 / 368.1 (floor raised twice, 2,044 trim buffers)
   * - hold buffers after the tree
     - 3,214
     - 4,626
   * - setup WNS after repair, after global route (ps)
     - -46.7, -125.4
     - -84.5, -131.0
   * - detailed routing
     - stopped in pin access
     - 0 markers after 4 passes (28 minutes)

The slices' insertion grew from 356 to 439 ps at SS with slice run 5's
later tree, so the top's registers now sit behind about 450 ps of trim at
SS. The floor raise brought the two within 4 ps at FF, but the hold buffers
did not fall. The hold misses are inside the top, between registers whose
trim chains differ, such as ``u_scheduler.drain_count[5]`` into a scan input
of the channel loader (-140 ps at SS, -97 ps at FF).

Sign-off ran on the routed database before the ECO (``-D stage=route``,
``--only`` the checks that need no GDS). Placement, grid, macros, routing
(no open or short), power and IR drop pass. Open: setup -135.5 ps at SS
(391 endpoints, the hub's ``product_rho`` into ``rho_symbol``), hold -140
ps at SS and -97 ps at FF (1,594 endpoints at FF), port skew 76 ps against
44.4 ps, clock slew 171.7 ps at TT on 125 pins of the hub's ``rho_symbol``
registers, and 160 data pins over 320 ps of slew (the hub's ``res_data``
registers). The ECO stage repairs slew, setup and hold on extracted wires
and routes again.

The project's own checks ran on the routed top before its ECO, with the
netlist written from the routed database and sign-off's extraction of it,
and with slice run 5's final netlist and extraction.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, SS
     - setup -135.5 ps inside the hub, -93.8 ps across a slice boundary
       (``scan_in[16]`` into a slice's scan input); hold -99.6 ps from a
       slice's ``psum_data`` register into the hub's ``input_psum``
   * - flat timing, func, FF
     - setup +59.9 ps; hold -87.1 ps on the same boundary paths
   * - flat timing, shift
     - setup passes; hold -9.2 ps at FF from ``chl_tvalid`` inside the top,
       boundary hold +99.8 ps
   * - idle ratio (TT, extracted)
     - 1.51%: 4.1 mW idle against 271.4 mW at load, standard cells only
       (limit 15%)
   * - scan shift
     - all 48 chains shift through

The boundary hold misses come from the clock offset: the slices' registers
clock about 20 ps before the top's at SS, and the hub's ``input_psum``
registers take the partial sums straight from the slice pins.

The ECO on extracted wires repaired setup from -135.5 to -89.9 ps in its own
view (511 cells resized) and hold to +15.2 ps with 5,393 hold buffers (1.4%
of the area), short of its 20 ps margin (RSZ-0064). Legalizing the new
buffers among the held cells failed (DPL-0036), which the stage now meets by
freeing every cell (commit c955673; the HPWL grew by 4%). This ECO was run
by hand with make's commands and environment, because the change to the
ECO script would have had make run the slice's ECO again first. The
reroute's global route then ran for 35 minutes without a line in its log and
was stopped, so the third pass has no final database, GDS or full sign-off
run. The same global route run again with ``-verbose`` on the ECO's
database showed why: it found overflow and was in its extra iterations to
remove it (GRT-0101), taking from 40 seconds to 2 minutes each and
reaching 12 of up to 50 after 16 minutes, when it too was stopped. The
first run was most likely still in those iterations. The next step is to
let it finish and read its congestion report, and a tree that needs less
trim at the top, which would also cut the hold buffers that crowd the
spine.

Third pass finished, and the ECO trials
---------------------------------------

The third pass's routed database was finished without an ECO: ``make
TOP_ECO=0`` copies it as the ECO stage's output, and the finishing stage
(filler, final netlist and extraction) and the GDS stream ran on it by hand
with make's commands (thread count 4 for finishing, which places filler and
extracts alone). The routed database is the third pass's (flow of commit
d049274); finishing and the stream ran with the flow of commit 344e4d6. This
is the top's final database, GDS and full sign-off run (``signoff run -j 6
signoff/pcd_top.toml --record``).

The first stream placed the three mirrored slices 104 um off their places:
KLayout resolves a relative LEF path from the DEF's folder and dropped the
slice's LEF with only a warning, so the slices came in as macros of no size.
Sign-off's LVS caught it (six cells differ between the GDS and the
database). The stream now takes absolute paths, stops on a missing view,
and stops when a slice's outline does not start where the DEF places it
(seen failing on the old path, where it reported the three mirrored
slices). That run was
stopped and the full run repeated on the corrected GDS.

The sign-off run on the final top, as repeated on the restreamed GDS (see
below), is SIGNOFF OPEN: 24 checks pass, and drc, slack, clocks, electrical
and levels (the slice's run is open on slack) are open, each under its
pending row.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, grid, size, structure, design, equiv, crossings,
       macros, bench (16 runs), coverage, gatesim (24 of 24)
     - pass
   * - routing, parasitics, corners, lvs (metal and vias traced to the
       cells' pins, the slices to their pins), power (170.1 mW at TT on the
       workload, each slice at its own run's 38.5 mW), ir (1.38% on VSS,
       1.26% on VDD, limit 2%), sdc, constrained, exceptions, rtl, mutants
     - pass
   * - coverage
     - 99.5% of lines and 99.1% of branches
   * - slack
     - setup -135.5 ps at SS (391 of 14,614 endpoints, the hub's
       ``product_rho`` into ``rho_symbol``); hold -139.9 ps at SS, -112.3
       ps at TT, -96.8 ps at FF (795, 1,147 and 1,594 endpoints)
   * - clocks
     - port skew 76.0 ps at SS, 70.2 ps at TT, 66.6 ps at FF (limit 44.4
       ps); clock slew 171.7 ps at TT on 125 pins of the hub's
       ``rho_symbol`` registers (limit 60 ps)
   * - electrical
     - 160 data pins over 320 ps of slew at SS (the hub's ``res_data``
       registers, worst 763 ps)
   * - drc (145 of the die's 725 windows)
     - M4.W.3, 924 markers inside the slices (a first run also had 39,173
       M5.AUX.3 markers along the spine, from the stream; see below)

The finishing stage's own clock report (``make clock-figures``, the flow's
extraction, the project's script) gives the top's register insertion delay
and skew: 628.1 to 747.4 ps at SS (mean 670.2 ps, skew 119.3 ps) and 354.6
to 453.6 ps at FF (mean 389.5 ps, skew 99.0 ps), over 6,205 registers. The
54 registers behind the tied gates are not among them, since the flow's
timer sees no clock there; with them, in the fourth-pass trial whose ECO
made the gates buffers, the skew read 189.6 ps at SS.

The top's hand-off views were written from the final database with make's
commands, by hand: the abstract and Liberty at SS, FF and TT, one corner a
session (58, 43 and 44 s), and the constraints of each mode (``func``,
``shift``). The project's own checks on the final netlists: scan shift
through all 48 chains, idle ratio 1.51% (4.1 of 271.4 mW), SLVT share 3.5%
(utilization 92.2% counting the slices as macros), and flat timing with
setup -135.5 ps inside the hub and -93.8 ps across a boundary, hold -99.6
ps at SS and -87.1 ps at FF from the slices' ``psum_data`` into the hub,
and shift hold -9.2 ps at FF inside the top. Flat timing, like the flow,
sees no clock behind the tied gates below, so its worst hold is milder than
sign-off's.

The M5.AUX.3 markers (M5 may not bend) came from the GDS stream, not from
the grid. The slice's via cell ``VIA45_1_2_58_58`` is 0.13 um wide on M5
and the top's 0.12 um, and reading the slice's GDS into the top merged the
two cells by name, so every landing on the top's 0.12 um M5 straps gained a
5 nm notch on both sides. The stream now gives the DEF's via cells the
level's name and stops when a GDS brings a cell that differs from a
same-named one read before (commit 95e1884; seen failing with the renaming
left out). Both GDS files were streamed again (the slice's only renames its
via cells), and both levels' full sign-off runs were repeated: the slice's
is SIGNOFF OPEN with 26 checks passed and only slack open, the top's has no
M5.AUX.3 marker. That top run went alongside the slice's, whose start
empties the slice's sign-off folder, and its power check counted the slices
at nothing (16.0 mW in all); the top's run was therefore made once more after
the slice's had ended, and its figures are the ones given here and recorded
in runs/signoff.csv.

The M4.W.3 markers lie inside the slices, in slice coordinates x 0 to 45
um and y 50 to 120 um, on the 0.216 x 0.096 um vias where the slice's M5
straps land on the SRAMs' M4 rails; the rule flags vertical M4 edges whose
length is an even multiple of 24 nm, up to 480 nm. At the top the SRAMs inside the slice's GDS have
neither layout nor pins, so each via's M4 pad stands alone. The slice's own
DRC, where its SRAMs stand as their LEF pins, shows no M4.W.3 marker in its
default draw nor in a second one (``--only drc --seed 2``, 36 of 154
windows, 464 markers of unjudged rules over the SRAM area, so that draw
covered it). Whether the top's markers would stand against real SRAM
layouts was not settled.

The M4 markers would go with vias onto the SRAM rails of an odd multiple
of M4's minimum height, a slice change.

Two causes stand out in the paths.

- The channel loader's entry counts (54 registers) sit behind three clock
  gates whose enable synthesis tied high, since the counts load, count down
  or reset in every cycle. OpenSTA passes no rising edge through a gate whose
  enable is held at 1, so the flow's tree trim, repair and ECO never timed
  them ("no rising core_clk edge" in the tree's log), while sign-off does:
  behind a 16-stage delay chain that the tree builder added, they clock at
  797 ps at SS against 608 ps for the scheduler register that feeds one of
  them, the worst hold path of the run.
- The other hold misses lie between top registers whose 450 ps of trim is
  built from different cells (BUFx2 push and trim chains, the tree
  builder's BUFx12 delay chains), balanced at the slow corner on placement
  estimates. The corners part them: the worst FF path has its launch 115 ps
  ahead of its capture.

The resizer's hold count (RSZ-0032) counts places, not cells: the third
pass's repair after the tree reported 4,626 and left 6,796 hold cells in the
database, and its first ECO reported 5,393 and added 12,638. The figures
below are cell counts read from the databases.

Fourth-pass trials, each from the third pass's databases, none of which
became the top's final database:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - the tied gates removed before the tree (their registers on the tree)
     - 1,732 trim buffers against 2,044; the repair after the tree ran out
       of hold buffers (RSZ-0060 at 5,886 reported, hold -21 ps left), so
       the pass stopped there
   * - ECO with the kit's delay cells (HB1xp67 to HB4xp67) at a 20 ps
       hold margin
     - 7,317 HB4xp67 in place of 12,638 BUFx2; the reroute's global route
       ended with 22,559 overflow after 10 extra iterations (-allow_congestion),
       46% of the resources used against 35% in the routing stage, and was
       stopped in detailed routing
   * - the same at a 10 ps margin, with each tied gate made a BUFx12 on its
       nets so that the flow times its registers
     - 3,056 HB4xp67; global route converged, detailed routing 0 markers
       after 7 passes (29 minutes, thread count 8); sign-off ``--only
       slack,clocks,electrical``: setup -184.1 ps at SS (645 endpoints,
       ``sym_tdata[102]`` into the symbol queue), hold -91.0 ps at SS and
       -87.1 ps at FF (378 and 1,262 endpoints), port skew 78.9 ps, clock
       slew 217.3 ps at TT (160 pins), 336 slew and 2 capacitance misses

The ECO reroutes every signal net, the clock tree's too, so the arrivals
that it repaired against move: its own view read setup -89.9 ps and hold
within the margin, sign-off after the reroute -184.1 ps and -91.0 ps. The
top's default is therefore ``TOP_ECO=0``; the ECO script keeps the trial's
settings for ``TOP_ECO=1``. An ECO that keeps the clock nets' wires, and a
tree whose trim is built from one cell and balanced at both corners, are the
next steps.

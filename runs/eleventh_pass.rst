Eleventh pass
=============

The eleventh pass built both levels from an empty build folder, in a clone
of the project at the thread count of 8. It carries three changes: the
commit handshake and the status synchronizers of the top (the slice's RTL
is unchanged), the shift mode's and the top's flow constraints, and the
top's global-route layer adjustment of commit a05aab4. The machine had been
replaced since the tenth pass, so no earlier build was left to keep.

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - a05aab4
     - the slice's hand-off files (``make`` of its GDS, netlist, SPEF,
       LEF, Liberty and functional constraints), from synthesis
     - 58 min (detailed routing 31 min, the ECO reroute 12 min)
   * - a6a08d8
     - ``make signoff SIGNOFF_ARGS=--record``: the slice's shift-mode
       constraints again (their inputs had changed), its sign-off beside
       the top, the top from global placement (its earlier stages kept, see
       below), both hand-offs and the own checks
     - the top in 49 min from its global placement (detailed routing 15
       min, the two ECO rounds' reroutes 9 and 6 min), no router marker;
       slice SIGNOFF PASS, 28 passed; top SIGNOFF FAIL, 27 passed, on slack
       in shift mode and on port skew (see Sign-off); port budgets failed on
       a stale script (see Own checks)
   * - 14a3709, 8701895
     - the shift-mode constraints and the budget script mended; the top's
       views again (inside the same ``make signoff``, whose hand-off step
       came after the change), ``signoff run -j 8 --record`` on the top into a folder
       of its own, ``make port-budgets``, and ``signoff run --only clocks``
       with the pending row
     - top SIGNOFF FAIL, 28 passed, on port skew alone, which reads OPEN
       under its pending row; port budgets pass

None of the slice's layout inputs (its RTL, the flow scripts and its flow
constraints) changed between a05aab4 and a6a08d8. Three earlier starts of
``make signoff`` in the same clone were stopped by hand: the first to take
in the bench's new checks, the second after the slice's sign-off had failed
its design check on thirteen bench runs, where a bench may have twelve (the
new sweep now runs inside ``reset_both``), and the third when the top's
timing repair stalled on a flow constraint (see Changes). The top's
synthesis, floorplan, scan and power grid from those starts were kept by the
content stamps, since their inputs did not change.

Changes
-------

**A commit across a core reset.** The core reset cleared the core's side of
the commit handshake with the active set, while the APB side went on with
the acknowledge that it had already synchronized. A commit cut by a core
reset therefore completed on the APB side with the reset set active. The
core reset now leaves the handshake alone (commit b32611f). The core keeps a
copy of the set it took, loads it again in the first cycle after its reset,
and lowers its acknowledge only while it holds the set. It also reads the
APB side's copy of the acknowledge back through a synchronizer, and a core
reset counts for a reload until that copy has fallen. The APB side can
learn of a core reset only through its synchronizer, so ``COMMIT`` can still
fall during a core reset that took hold less than two ``apb_clk`` cycles
before it fell; the interface states this, and the staged set is then
loaded when the reset ends. A sweep of the module alone (16- and 80-cycle
resets begun at each of 70 core cycles after a commit) lost no set, where
the old handshake lost the set in 83 of the 140 (38 of the 16-cycle resets
and 45 of the 80-cycle ones). In five of the 140 the reset took hold
up to 2.3 ns after ``COMMIT`` had fallen and the staged set was loaded,
which no APB read can tell from a reset just before the fall.

**STATUS after an APB reset.** The status synchronizers were reset to 0x06
and needed two ``apb_clk`` edges after the reset to carry the core's state
again, while ``apb_pready`` rose first. They now have no reset.

**Shift-mode constraints.** OpenSTA passes no clock edge through a clock
gate whose SE or ENA is held at 1, and the shift mode held ``scan_en`` and
``test_mode`` at 1, so its setup and hold covered only the ungated
registers. The shift mode now holds the scan flops' SE pins at 1 and leaves
both test inputs free, with the port budgets that the flow gives them (5.0
ns outside the slice, 355 ps at the top, where they also reach the APB
registers and keep the crossings' one-cycle bound; the specification's
longest ``set_max_delay`` is 0.888 ns). On the placed slice 40 of 40 gated
scan flops sampled had a timed scan path under the new constraints and 0
under the old. The top's flow constraints dropped their hold multicycle
from the test inputs, which had moved the hold check ten cycles early, and
the top's SDC derates the slices' channel SRAMs by 10%, as the slice's does,
for flat timing. Flat timing reads the shift constraints as they stand.

A first build bounded the flow's shift-period relaxation of the test inputs
to the core clock, so that their paths into the APB registers kept the
crossings' 888 ps as in sign-off. The top's timing repair after the clock
stage then stalled on scan_en's paths to the APB scan flops' SE pins, which
sign-off never times (the shift mode holds them by case analysis)::

    0* | ... | -484.832 | -117250.8 | ... | 374 | u_apb_registers.g_status\[6\].u_synchronizer.data_out_reg/SE
    final | ... | -155.651 | -116614.0 | ... | 344 | u_parameter_transfer.transfer_rho\[2\]_reg/SE

and the repair after global routing ended at -316 ps. The bound covers both
clocks again (commit a6a08d8). Sign-off's bound on the two kinds of path
that it does time (the APB clock gates' SE and the APB reset's bypass) read
+283 ps on the placed top.

**Bench.** The bench decides from its own back-to-back ``COMMIT`` reads
which set must follow a core reset during a commit (verification notes,
Resets). Its new checks fail on the handshake of a05aab4: minimum resets
begun 14 to 40 cycles after the ``COMMIT`` write and 80-cycle resets begun 7
to 41 cycles after it ran on the reset set, and STATUS read 0x06 in the
first access phase after an APB reset.

Global route of the top
-----------------------

The clean build of the tenth pass stopped at the top's global routing with
10 overflows at the mouth of the channel between ``u_slice1`` and
``u_slice3`` (x 146.5 to 147.6 um, y 135 to 146.5 um). Each channel holds
about 1,400 of the hub's cells at 22% density, 50 to 66% at its mouths, and
the hub's nets leave the channel along its horizontal tracks there. Trials
on that build's placement, at 4 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - fp5
     - rows cut and a placement blockage 5 um deep at each mouth
     - 53 overflows, at the new mouth
   * - fp10
     - the same, 10 um deep
     - 0 overflows at first, but the incremental repair after it failed
       (GRT-0232)
   * - grD
     - fp10 with the layer adjustment at 0.22
     - setup -624 ps after repair
   * - chC, gpS
     - the whole channel kept clear (rows cut, or a soft blockage)
     - global placement diverged (GPL-0305)
   * - rdA
     - routability-driven global placement
     - overflow moved to the west mouth
   * - grC
     - layer adjustment 0.22 instead of 0.25, placement unchanged
     - 0 overflows after 10 extra iterations, 403,499 um of wire, setup
       -37.8 ps after the repair on global-route parasitics (tenth pass
       -36.6 ps)

The flow took grC (commit a05aab4): the top's global router leaves 22% of
each layer's tracks to the detailed router rather than a quarter. The
floorplan was not changed.

Sign-off
--------

Both levels were signed off from the clone's root, in the workspace that
holds the locked limits, so the lock was compared. The slice's run is the
one inside ``make signoff``; the top's is the later run on the same layout
with the mended shift constraints. ``runs/signoff.csv`` holds both.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, eleventh pass
     - top, eleventh pass
     - top, tenth pass
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 28 passed; clocks OPEN under its pending row
     - SIGNOFF PASS, 29 passed
   * - setup at SS (ps)
     - +22.7
     - +19.3
     - +16.6
   * - hold at FF (ps)
     - +9.2
     - +8.2
     - +8.8
   * - shift-mode setup at SS (ps)
     - +3,380.8
     - +747.0
     - (gated registers not timed)
   * - register clock pins timed in both modes
     - 2,668
     - 6,388
     - (shift mode: ungated only)
   * - clock skew, port skew at SS (ps)
     - 51.8, 29.6
     - 102.0, 62.3 (limit 44.4)
     - 62.9, 29.6
   * - clock slew at the registers, TT (ps)
     - 20.7
     - 39.9
     - 49.3
   * - router markers, DRC in the sampled windows
     - 0, 0 in 36 of 154
     - 0, 0 in 145 of 725
     - 0, 0 in 145 of 725
   * - static IR drop
     - 0.45%
     - 1.37%
     - 1.37%
   * - power at TT (mW)
     - 38.3
     - 170.0
     - 170.0
   * - cell area (um2), utilization
     - 5,319.8, 59.0%
     - 4,845.2, 92.0%
     - 4,866.6, 92.1%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.6%, 99.1%
     - 99.5%, 99.1%
   * - mutants, general and control
     - 30 of 30, 20 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20

**Shift mode at the top.** The first top run failed setup in shift mode::

    fail setup/shift/SS: -0.61352 ns (at least 0), scan_en to _18105_/SE; 6 of 15023 endpoints miss

The paths run from ``scan_en`` to the SE pins of the five clock gates that
synthesis put in the APB domain. The test inputs' budget counts from the
core clock's mean arrival at the registers (0.49 ns), and the scan-enable
tree reaches those gates through three hold buffers and six slew repeaters
(0.61 ns), so the crossings' bound of one core cycle could not hold at any
input budget. Three other forms were timed on the same layout before the
change: false paths between the clocks through the test inputs failed
sign-off's constrained and exceptions checks (a crossing must keep a
bound), the test inputs as asynchronous inputs bounded to 888 ps missed by
4.5 ns (the tree reaches the slices' ``scan_en`` pins in 4.2 ns), and pin
timing met setup by 33 ps but missed hold by up to 344 ps. In shift mode the
tester drives both clocks at 10 ns and in phase, so the shift constraints
now take the functional crossings' setup bounds off (their hold stays cut),
and the sign-off configuration declares the two clocks related, which it
applies only where the constraints time them together (commit 14a3709). A
first form that also timed hold between the clocks missed by 357 ps on
functional crossings into synchronizers, which shift mode does not use.

**Port skew at the top.** 32 of the 668 port registers clock late::

    fail port_skew/func/SS/core_clk: 0.062324 ns (at most 0.0444), u_sign_queue.sgn_tdata[1]_reg/CLK at 0.5203, mean 0.458; 32 of 668 port registers over

They are ``sgn_tdata[31:0]``, behind the unsplit gate ``_31169_``. The clock
stage fed that gate from ``clkbuf_leaf_49``, at the end of a branch through
two more repeaters (one of them 39.9 ps across a long wire), so the gate's
own registers reach 557.6 ps (late-derated arrival at SS) where those of its
three split copies reach 494 to 520 ps. The tenth pass read 29.6 ps port
skew on the same flow. The item stands in ``signoff/pending``; the next step
is a scripted ECO on the routed top that feeds the gate from the branch's
first repeater, about 70 ps earlier. It was not attempted in this pass.

Own checks
----------

``make -k own-checks`` ran inside ``make signoff`` on the final netlists
(the run ended with make's error status, for the top's sign-off, the port
budgets and the clock slew),
with the first sign-off runs' extraction (the layout did not change after
them); ``make port-budgets port-budgets-fault`` ran again after the script's
fix.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model and simulations
     - pass: the model's checks, the four-state reset check and its fault
       case, the round trip on the RTL (7 cycles on all four slices), the
       eight-lane bench
   * - scan shift
     - pass: 8 chains in the slice, 48 at the top; the broken-chain case
       fails as it should
   * - flat timing
     - pass in both modes, every register clock pin with a clock edge:
       setup +13.9 ps at SS, hold +25.6 ps at SS and +1.0 ps at FF, shift
       setup +747.0 ps at SS; the boundary +201.0 ps setup at SS and +1.0
       ps hold at FF
   * - port budgets
     - first run: fail, the slice's scan groups missing (the script still
       stripped two case-analysis lines from the slice's shift
       constraints); after the fix (commit 8701895): pass, worst flat
       margin +1.0 ps (outputs, hold at FF), worst slice-alone margin
       +10.2 ps (residuals, hold at FF); the fault case fails as it should
   * - idle ratio
     - pass: 7.32% (5.015 of 68.485 mW at TT)
   * - cell mix
     - pass: SLVT 6.9% of the slice's cells and 10.2% of the top's (limit
       35%); utilization 59.0% and 92.0%
   * - clock figures
     - slice registers 263.8 to 315.6 ps at SS (mean 293.4 ps, skew
       51.8 ps); top registers 418.3 to 520.3 ps (mean 458.0 ps, skew
       102.0 ps), slice clock pins at 173.7 to 174.7 ps
   * - clock slew at every tree pin
     - slice pass (worst 55.8 ps at SS); top fail: 3 of 10,749 tree pins
       over 60 ps at SS (73.2, 72.7 and 60.9 ps at the inputs of
       ``clock_repeater5334``, ``5336`` and ``5335``), 2 at TT and FF
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices, in the all-ones and the random
       run

Open items
----------

- The top is not signed off: port skew 62.3 ps against 44.4 ps on the 32
  ``sgn_tdata[31:0]`` registers, and the own clock-slew check fails on three
  trunk repeaters' inputs. Both sit on the net of ``clock_split5386``, which
  has 9 loads up to 20 um away, among them the repeater chain that feeds the
  late gate ``_31169_``. Both stand in ``signoff/pending``. A scripted ECO
  that splits that net and feeds the gate from its first repeater is the
  next step; it was not written in this pass.
- The top's clock skew rose to 102.0 ps (62.9 ps in the tenth pass) for the
  same cause. Skew is not a sign-off limit, but the port skew is.
- Flat hold at FF is +1.0 ps, at the slice's outputs (tenth pass +8.8 ps).
  It passes, with no margin to speak of.
- Builds from the same inputs at the same thread count are not identical
  (tenth pass, Clean build), so another build of these files can place the
  top's clock gates differently.
- The ECO's clock-arrival check judges a rerouted clock net against the
  range of the other clock loads (tenth pass); in this pass it passed one
  net whose three loads moved +0.64 to +0.78 ps, the others -4.62 to
  +2.29 ps.
- No ``--release`` run was made in this pass.
- The module-level sweep of the handshake is a probe and is not committed;
  the bench's sweep in ``reset_both`` is the committed check.

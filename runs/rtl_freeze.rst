RTL freeze
==========

The RTL is frozen as it stands at commit 91bedf9, the last commit that
changed ``rtl/``. The SHA-256 over the SHA-256 lines of ``rtl/*.sv`` (as
``cd rtl && sha256sum *.sv | sha256sum`` prints them) begins with
``73451d8f77cb8bca``. From here on a change that is asked for as an ECO leaves
the RTL as it is. It is a patch that make applies to a copy, with a sign-off
configuration of its own, the same limits and a ``[frozen]`` table. A change
that closes a sign-off miss of the frozen design is made in the RTL itself,
and the freeze moves to the commit that lands it (`Step unit second stage`_).

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placement
   * - ``pcd_slice``
     - 104.328 x 135.54
     - core margin 0.54 um, 733 signal pins on the east edge
   * - ``pcd_top``
     - 249.75 x 282.15
     - slices at y = 146.048 um (north, R0 and MY) and 0.556 um (south, MX
       and R180), spine 40.0 um, channel 9.952 um

Both are measured on the placed databases of slice run 5 and of the top run
on its views (flow of commit d049274, ``make check-floorplan``), which set
the slices on the top's M6 tracks.

Last RTL decisions
------------------

The back-end runs of this pass raised three questions that an RTL change
could answer. One was closed in the RTL, one in the flow, and one was left
open at freeze.

- Netlist simulations of slice run 1 stopped at the hub's check in the first
  cycles, before the reset had reached it. The RTL's checks now wait for a
  reset of eight cycles (commits cd0c75a and 91bedf9). The logic is
  unchanged.
- ``res_valid`` drives the enable of the clock gate that synthesis puts on
  each residual register, and the gate clocks ahead of those registers. The
  port missed setup by 39.5 ps in slice run 1 and 23.5 ps in run 2. Rather
  than register ``res_valid`` in the slice, which would move the residual
  one cycle later in the schedule, the flow splits the gates (four copies
  each) and the residual inputs have a budget of their own, 450 ps outside
  the slice and 411 ps inside (specification, Port budgets). Run 3 met it.
- The step unit's decrement takes tau times the 24-bit gradient with its
  rounding in one cycle, the slice's longest path. A second pipeline stage
  would add a cycle to the step's latency, which the schedule would have to
  absorb, so the clock tree was asked instead to set the gradient and tau registers ahead
  of the decrement registers. Three such attempts left -9.6, -29.7 and
  -39.2 ps after extraction (runs, Slice routing). The freeze is declared
  with this path open, and its fix, the second stage, followed in the RTL.

Step unit second stage
----------------------

Slice run 5 was signed off with setup open by 39.2 ps at SS on tau times the
gradient (``tau[7]`` to ``decrement_q[11]``, 16 endpoints, TNS -212 ps), after
three clock-skew attempts. The sign-off record names a second stage in the
step unit as the remaining fix. It is a closure change to the frozen design,
not a change asked for as an ECO, so it is made in the RTL and the
specification together, with no patch and no frozen configuration.

The step unit now registers tau times the low 12 bits of g and tau times the
high 12 bits in one stage, and adds the two with the rounding constant of d in
the next. d is the same integer as before. The backward pass is one stage
longer, so x[k] is written at edge 10 + k, the sign register loads at edge 26
(42 with four lanes), and an x write comes 25 edges before its next forward
read (56 with four lanes), still without a bypass. The slice control has a tag
for the new stage, and the old x and beta are selected with it. The forward
pass, the partial sum and the hub round trip are unchanged (specification,
Slice pipeline).

.. list-table::
   :header-rows: 1

   * - slice
     - frozen RTL
     - second stage
   * - synthesized cells
     - 38,821
     - 39,580
   * - step unit cells
     - 6,355
     - 7,108
   * - flops
     - 2,600
     - 2,664
   * - cell area (um2)
     - 4,480
     - 4,541
   * - worst step-unit setup slack, synthesized netlist (ps)
     - -71.5 (``decrement_q[11]``)
     - +132.1 (``partial_low_i[18]``)
   * - first sign vector of the workload run (cycles)
     - 1,030
     - 1,031

Both columns were synthesized with the flow of commit 5ec9d16 and counted as
in the trial synthesis (runs, Trial synthesis). The slack is from OpenSTA at
SS with an ideal clock, no wire load and no repair, so it only compares the
two netlists. The second stage's own paths, into ``decrement_*``, have 247 ps
there.

The top-level testbench passes all 12 runs with four and with eight lanes,
and ``make model-check`` and ``make sim-check`` pass. The slice testbench
fails all 7 runs, at its first sign check, because it still expects
``sign_valid`` at edge 25 (41 with four lanes). With that edge one later in a
copy of the testbench, all 7 runs pass at both lane counts. Sign-off's
coverage check of the slice runs the same testbench and fails at the same
check.

Not yet run: placement, routing and sign-off of the slice with this change.
The -39.2 ps row stays in the pending list until then.

New freeze commit: the commit that lands this change. The SHA-256 over the
SHA-256 lines of ``rtl/*.sv``, taken as above, begins with
``bd655ce2a30ed06f``.

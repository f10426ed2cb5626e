Bench and mutants
=================

The first builds of the top-level testbench under Verilator produced a
262 MB C++ file and did not finish compiling in 45 minutes. Verilator inlined
the random-data functions into every call and unrolled their fixed loops, so
each load of a channel set became 64 x 16 copies of the component generator.
The ``no_inline_task`` pragma stopped that in a plain build, but sign-off
builds with ``--output-groups``, and there the pragma gave C++ that does not
compile::

    error: declaration of 'void Vbench___024root::__VnoInFunc_pcd_tb__DOT__channel_component_TOP(...)'
    outside of class is not definition [-fpermissive]

The loops over the columns of a set and the bytes of a column now take their
bounds from variables, so they stay loops. Sign-off's bench check then built
and ran all twelve runs in 40 s (commit 6f45534), and the runs themselves
take about 5 s.

.. list-table::
   :header-rows: 1

   * - check (sign-off, pcd_top)
     - result
     - figures
   * - bench
     - PASS, 16 of 16 items
     - cycles_per_vector 512, lanes 4, first sign after 1,030 cycles, commit
       in 9 APB cycles
   * - mutants
     - PASS, 319 s
     - 26 of 30 and 14 of 20 needed; 7 survivors

The same twelve runs pass on an eight-lane build (256 cycles per vector), and
the four-state check, the round-trip probe (7 cycles on all four slices) and
each one's failing demonstration behave as intended.

Survivors
---------

Each survivor is listed with the reason that the bench cannot see it. None
was answered by changing the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 14
     - ``res_valid`` stuck at 1 in the load of slice 2's residual register B
     - the hub holds ``res_data`` and ``res_context`` between residuals, so
       the extra loads write the same value
   * - 15
     - reset value of the STATUS synchronizer of context B's busy bit
       inverted
     - the wrong value lasts two APB cycles after reset, while
       ``apb_pready`` is still low
   * - 18, 92
     - a slice's root gate enable, or its enable register, stuck at 1
     - the slice's clock then never stops, which costs power and changes no
       port; the idle-power measurement of the next stage will show it
   * - 91
     - the core captures a committed set while ``acknowledge`` is high
       instead of low
     - the set is still held stable then, so it is captured one cycle later
       with the same value, and the bench accepts either set for a vector
       that starts during a commit
   * - 94, 97
     - a slice's pipeline valid tag loses its reset
     - the tag takes its predecessor's reset value one cycle later, before
       any command can reach it

Slice
-----

At the slice, tested where it stands in the top's bench, the mutant check
caught only 24 of 30 (26 needed). Four survivors changed what the slice does
with inputs that the top happens to hold steady between commands (the
residual, the command fields and the parameters), and one inverted the clock
at the root gate, which shifts every slice edge by half a cycle and changes
nothing the top can see. A slice-level bench (``pcd_slice_tb``, seven runs,
0.5 s) now drives those inputs with random values whenever their valid is
low, keeps the clock enable as short as the interface allows, and checks the
partial sums and signs at the exact edges. With it as an extra bench the
slice reaches 29 of 30 and 20 of 20, and 100% of lines and branches.

The one survivor left, ``sign_valid`` without its reset, was caught once the
interface stated when the valids fall after ``rst_n`` goes low, and the bench
checks that now. Note that the top's bench alone gives the slice 83.3% of
the general draw, and only the design's own bench counts at a release.

Release bars
------------

At a release an extra bench does not count, so the slice's mutants must be
caught by its main bench, the top's bench with the slice where it stands.
We ran the mutant check on both levels with the extra bench left out of the
slice's configuration (``--release`` refuses ``--only``). Two of the six
survivors at the slice (27, and 103 in control logic) and one of the seven
at the top (15) had an effect at the ports that no run looked for, and each
got a check written from the interface description:

- ``registers`` now sweeps commits over the starts of two vectors one phase
  apart (context A in slot 0, B in slot 1) until a pair runs on two
  different sets. With ``~command_pass`` stuck at 1 or inverted in the
  parameter load, context A took B's tau and beta at its first backward
  command, so the two always matched. The sweep aims each commit at the
  middle of the widest gap between earlier ones, and a split came after 14
  commits (30 with eight lanes).
- ``reset_apb`` now reads STATUS with the setup phase in each of the first
  eight cycles after an APB reset, with the core idle, and every bit must
  read its reset value or the idle core's value. The inverted reset value of
  context B's busy synchronizer showed in the read set up in cycle 4::

      BENCH FAIL at 17541.552 ns, cycle 19754: STATUS read set up in cycle 4 after an APB reset gives 00000016, error 0

Both failures were first seen with the change written into a copy of the
RTL, outside the project.

The step unit's second stage then moved the draw. Mutant 23 of the new
draw inverts bit 1 of context A's beta register at its output, so the bit
toggles in every cycle in which the register holds. With four lanes the
beta of every antenna is read an even number of cycles after the load, so
the toggle is never seen; a copy of the RTL with that change passed all
twelve runs. The slice's bench needed the sign register one edge later
(edge 42), as the specification's pipeline table now gives it; with the
old edge all seven runs failed on ``sign_valid``.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before
     - after the new checks
     - after the step unit's second stage
   * - slice, general (26 needed)
     - 25 of 30
     - 26 of 30
     - 25 of 30
   * - slice, control (14 needed)
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - top, general (26 needed)
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - top, control (14 needed)
     - 16 of 20
     - 16 of 20
     - 16 of 20

The slice therefore misses its release bar by one mutant. None of its five
survivors changes a port of the top:

.. list-table::
   :header-rows: 1

   * - slice mutant
     - change
     - why the top cannot show it
   * - 8
     - residual register A loads whenever ``res_context`` is 0
     - the hub holds ``res_data`` and ``res_context`` between residuals
   * - 9
     - root gate clock inverted
     - every slice edge moves half a cycle earlier, and the top times
       everything from the slice's own valids
   * - 10
     - the issue stage takes the context from the command register in
       every cycle
     - the top changes ``ctl_context`` only with a command
   * - 12
     - ``sign_valid`` without its reset
     - the slice leaves reset one cycle after the hub and enters it one
       cycle later, so the extra cycle of ``sign_valid`` falls in the hub's
       reset
   * - 23
     - bit 1 of context A's beta toggles while held
     - read at the same phase of the toggle in every vector, as above

The slice-level bench catches all 30 and 20 when it is made the slice's main
bench (1.9 minutes for the design, bench and mutant checks). That would take
the slice's power from that bench's random traffic instead of the top's
workload, which the supply-point analysis relies on, so it was not changed.
The top's survivors are those of the first table above less mutant 15.

Runs: ``--only mutants`` on both configurations, four threads in all; the
slice took 4.3 and 6.5 minutes, the top 14 and 16. The bench's twelve runs
take 7.0 s (limit 40 s). Gate-level simulation was not repeated.

Search for a top-level test
---------------------------

We looked for legal traffic at the top that would show one more of the
slice's five survivors at the top's ports. The release configuration (the
slice's configuration without its extra bench, in a scratch copy) gave the
same draw and the same survivors on the current design::

    FAIL  mutants      1 of 2 items passed, 399 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

Two bench runs were written for the search, in a copy of the bench outside
the project, and built with sign-off's mutant models, so that every run
could take any of the survivors:

- ``explore`` runs vectors on one bank with random gaps and ``sgn_tready``
  random, loads the other bank with its antennas interleaved over the four
  slices (so that consecutive beats always go to different slices and the
  loader stalls on every beat), writes commits at random times, and adds a
  core reset or an APB reset in mid-traffic in half of its rounds;
- ``reset_sweep`` resets the core at its minimum length at 256 offsets
  spread over the life of the vectors in flight, every fifth time together
  with an APB reset, and then checks two vectors.

Both runs check every sign vector as the bench does, and both pass on every
survivor. We then printed the top's outputs (both readies, ``sgn_tvalid``,
``sgn_tdata`` and ``apb_prdata``) at every core edge and compared the
printout of each survivor with that of the unmutated design, for three
seeds of ``explore`` with 20 rounds each and for ``reset_sweep``.

.. list-table::
   :header-rows: 1

   * - slice mutant
     - change
     - top outputs, against the unmutated design
   * - 8
     - residual register A loads whenever ``res_context`` is 0
     - equal in every cycle
   * - 9
     - root gate clock inverted
     - every sign beat one cycle earlier
   * - 10
     - the issue stage takes the context in every cycle
     - equal in every cycle
   * - 12
     - ``sign_valid`` without its reset
     - equal in every cycle
   * - 23
     - bit 1 of a context's beta toggles while held
     - equal in every cycle

For mutant 23 the parity of the read cannot change at the top. The beta is
loaded by the vector's first forward command and read in its backward
slots, both on the free-running slot sequence, and the scheduler keeps the
slice's clock enable high while a context is busy. The number of slice
edges between the load and each read is therefore the same for every
vector, whatever the commit times, loader stalls or resets around it. The
slice bench sees the toggle only because it closes the gate between passes,
which the slice's interface allows and the top never does. Mutants 8, 10
and 12 change only what the top never drives (a residual or a context
between commands) or a cycle inside the hub's reset, as listed above.

Mutant 9 does change the ports, which the table under Release bars did not
say. With the slice's flops on the falling edge, the loop from the top
through a slice and back is one cycle shorter, so each sign beat leaves one
cycle earlier, and at a core reset a vector whose sign is formed in the last
cycle before the reset still leaves (622 vectors checked against 619 in
``reset_sweep``). Both outcomes are legal. The interface bounds the time from
a vector's acceptance into an idle design to its sign beat (1,300 cycles),
but it does not give the number of cycles from a vector's start to its sign
beat, although a start can be seen at the ports (``sym_tready`` rises when a
start frees a place in a full symbol queue). No check written from the
interface can therefore tell the two designs apart. A check of the exact
latency would take its figure from the RTL, and we did not add one.

No test was added to the bench, because none of the candidates catches a
survivor. The slice stays at 25 of 30 at a release, one short of its bar.
Mutant 9 could be caught if the interface gave that number of cycles.

.. list-table::
   :header-rows: 1

   * - run
     - caught
     - time
   * - slice, release configuration, ``--only mutants -j 2``
     - 25 of 30, 20 of 20
     - 6.7 min
   * - top, ``--only mutants -j 2``
     - 28 of 30, 16 of 20
     - 14.1 min

The top's survivors are unchanged (14 and 18, and 91, 92, 94 and 97 in
control logic), and the bench's twelve runs pass in 8.4 s.

Round-trip check in the top-level bench
---------------------------------------

The specification fixes the hub round trip at exactly 7 cycles for every
slice, and mutant 9 shortens it, so we tried that figure as a bench check.
A copy of the top-level bench watched ``psum_valid`` and ``res_valid`` at
each slice instance and required the residual at the seventh rising edge
after each partial sum, counting both clock edges, since with rising edges
alone the inverted root gate still reads 7 cycles at those ports. In scratch
copies of the RTL it failed as it should:

- one more register ahead of slice 2's residual inputs: all twelve runs
  failed with ``slice 2 took its residual 8.0 cycles after its partial sum,
  not 7``;
- the slice's root gate output inverted: all twelve runs failed with 6.5
  cycles on every slice.

On the unmodified RTL the twelve runs passed in 8.0 s with 7 cycles on all
four slices. The slice's release configuration then caught 26 of 30 general
mutants (mutant 9 by the ``idle`` test) and 20 of 20 control mutants, in
7.5 minutes at ``-j 2``.

The check did not go into the bench. It reads signals inside ``dut``, and
sign-off's ``design`` check allows a bench only the design's ports::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/inside: 16 places where the bench reaches inside the design: tb/pcd_tb.sv:247 dut.u_slice3, ...

The slice therefore stays at 25 of 30 at a release. The round trip stays
checked by its own probe (``tests/roundtrip``) on the RTL and the final
netlists. Catching mutant 9 from the top's ports would need the interface to
give the cycles from a vector's start to its sign beat, as noted above.

Sign latency in the interface
-----------------------------

The interface description (INUYAMA-PCD interface, Sign vectors) now gives
the exact cycle in which the sign beat of a vector accepted into an idle
design leaves: the vector starts in the first forward slot that begins six
or more cycles after its acceptance, counted from the rise of ``sym_tready``
after the core reset, and its beat is valid 1,008 cycles after that slot
begins (512 with 8 lanes). The figure follows from the schedule of the
specification and was confirmed in simulation at both lane counts. The bench
holds every vector accepted into an idle design to that cycle, in every run,
and the ``idle`` run places five more vectors over the slot sequence.
``+latency_offset=1`` makes all six timed vectors of the ``idle`` run fail.

Mutant 9 is now caught (first in ``reset_core``), and the other four
survivors at a release are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - caught
   * - slice, ``--only bench,mutants -j 3`` (main and extra bench)
     - 30 of 30 and 20 of 20; 26 of 30 and 20 of 20 by the main bench alone
   * - top, ``--only bench,mutants -j 3``
     - 28 of 30 and 16 of 20, as before
   * - slice, ``--release -j 6`` on the final slice of the eighth pass
     - SIGNOFF PASS pcd_slice, 29 passed; 26 of 30 and 20 of 20 by the main
       bench; survivors 8, 10, 12 and 23

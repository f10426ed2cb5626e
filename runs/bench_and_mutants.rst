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

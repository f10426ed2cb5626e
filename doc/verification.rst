INUYAMA-PCD verification
========================

The design is checked against two models written from the specification
without reference to the RTL: the bit-exact Python model and the
testbench's own SystemVerilog model of the arithmetic. The two agree on every
vector of the committed case files. The testbench drives only the top's
ports, reads LANES from the ID register, and checks every sign vector bit for
bit.

Testbench runs
--------------

Each run is one ``+test=NAME`` entry of the bench, and all twelve take about
5 s together.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - both contexts busy with the queues never empty; the case files'
       vectors; cycles per vector (512 with 4 lanes) and the power window
   * - ``idle``
     - 20 us with both queues empty, nothing leaves, then one vector
   * - ``queue_sets``
     - vectors on many sets and banks while ``sgn_tready`` is low: exactly
       256 sign vectors and 256 waiting symbol vectors are taken, then all
       drain in order
   * - ``bank_swap``
     - loading one bank while vectors run on the other, a beat for a bank in
       use, and the acceptance-order case of a beat between two vectors on
       its bank
   * - ``load_race``
     - the last beat of a bank and a vector naming it in the same cycle
   * - ``mid_load``
     - a vector sent in the middle of a load uses the columns accepted before
       it
   * - ``registers``
     - every register, error responses, commit timing, and parameter sets
       changed during traffic
   * - ``extremes``
     - channel components at -128 and +127, saturated residuals, clipped x
   * - ``reset_core``
     - a core reset at its minimum length in mid-traffic and with the slices
       idle, and a transfer in the first cycle after it
   * - ``reset_apb``
     - an APB reset at its minimum length in mid-traffic and in mid-commit
   * - ``reset_both``
     - both resets together from a random state, and each reset at every
       cycle of a commit transfer between the clocks
   * - ``stalls``
     - random gaps on both inputs and random ``sgn_tready``

The slice has a bench of its own (``pcd_slice_tb``, ``tests/run_slice_bench.sh``),
which drives its ports directly with every input random while its valid is
low and checks the partial sums and signs at the edges that the interface
gives. It runs in sign-off as an extra bench of the slice.

The project's own checks are the four-state Icarus run in which no control
output is unknown after reset (``tests/xcheck``), the round-trip probe
(``tests/roundtrip``, 7 cycles for all four slices), and the bench built with
eight lanes (``tests/lanes4/run.sh 8``). Each has an option that shows it
failing on a bad input. The SRAM wrappers assert in every run that a read and
a write never meet.

Known weaknesses
----------------

- Seven mutants survive the bench (run records, Bench and mutants). Two of
  them change only power (a slice clock that never stops), and no port test
  can see them. The idle-power measurement is planned for the next stage.
- The slice's mutant bar is met only with the slice-level bench as an extra
  bench. The top's bench alone catches 83.3% of the slice's general draw,
  under the 85% that a release requires.
- The bench accepts either parameter set for a vector that starts while a
  commit is in flight, so it cannot see which cycle the core takes the set.
- STATUS bits are checked only at the values that hold for several APB
  cycles, because they lag the core.
- The channel loader costs two cycles whenever consecutive beats go to
  different slices. The bench allows those stalls and checks nothing finer.

Checks on the layout
--------------------

Sign-off runs the bench on the synthesized and the final netlists (24 runs
at each level, all passing on slice run 5 and on the final top) and
measures coverage (100% of lines and branches at the slice). The project's
own checks on the layout are the scan shift simulation through every chain
(``make scan-shift``), flat timing across both levels with each level's
extracted parasitics (``make flat-timing``), the idle-power ratio (``make
idle-ratio``), the threshold-voltage mix and utilization (``make
cell-mix``), and the floorplan check on placed levels (``make
check-floorplan``). On the final netlists of slice run 5 and of the top
(third pass, finished without its ECO) the scan shift passes through all 8
and 48 chains, the idle ratio is 1.51%, and flat timing misses setup by
135.5 ps and hold by 99.6 ps at SS and 87.1 ps at FF (runs, Top back end).

Flat timing runs in OpenSTA, which passes no rising edge through a clock
gate whose enable is tied high. It therefore leaves untimed the channel
loader's 54 registers behind three such gates, as the flow does, while
sign-off times them and finds the top's worst hold path there (-139.9 ps at
SS). Its worst hold figure is thus milder than sign-off's; this is a known
weakness of the check and is not corrected in it.

The GDS stream checks that each slice's outline starts where the DEF
places it, after a relative LEF path had left the mirrored slices 104 um
off their places in the top's first GDS; on that path it reports the three
mirrored slices and stops.

``signoff/pending`` lists every open item.

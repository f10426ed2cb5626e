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
9 s together.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - both contexts busy with the queues never empty; the case files'
       vectors; cycles per vector (512 with 4 lanes) and the power window
   * - ``idle``
     - 20 us with both queues empty, nothing leaves, then one vector, and
       five more placed over the slot sequence for the sign latency
   * - ``queue_sets``
     - vectors on many sets and banks while ``sgn_tready`` is low: exactly
       256 sign vectors and 256 waiting symbol vectors are taken, then all
       drain in order; then ``STATUS`` with one and with two sign vectors
       held at the port (sign queue not empty) and after they leave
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
     - every register, error responses, commit timing, parameter sets
       changed during traffic, and commits swept over the starts of two
       vectors one phase apart until the two run on different sets
   * - ``extremes``
     - channel components at -128 and +127, saturated residuals, clipped x
   * - ``reset_core``
     - a core reset at its minimum length at power-up, in mid-traffic and
       with the slices idle, and a transfer in the first cycle after it
   * - ``reset_apb``
     - an APB reset at its minimum length at power-up, in mid-traffic and in
       mid-commit, and reads set up in each of the first eight cycles after
       it
   * - ``reset_both``
     - both resets at their minimum lengths at power-up and from random
       traffic, and each reset at every cycle of a commit transfer between
       the clocks; then a minimum core reset from each core cycle of a
       commit transfer to about three APB cycles past its end, and 80-cycle
       core resets across the transfer, each with ``COMMIT`` read back to
       back and vectors on the set that the reads demand (Resets)
   * - ``stalls``
     - random gaps on both inputs and random ``sgn_tready``

Every vector that a run sends into an idle design is held to the exact sign
latency of the interface description (INUYAMA-PCD interface, Sign vectors).
The bench counts cycles from the rise of ``sym_tready`` after the latest core
reset, and ``sgn_tvalid`` must stay low until the cycle given there and be
high in it. The ``idle`` run fails unless it times the vector after its idle
window and five more. These are placed so that the sixth cycle after
acceptance falls at the start of A's or B's forward slot, one cycle after
either, or one cycle before A's, which gives no wait, the longest wait (95
cycles with 4 lanes) and a wait of one cycle. The twelve runs time 314
vectors, 291 of them in ``reset_both``, most right after its resets, and they pass on an eight-lane build as well. The plusarg
``+latency_offset=N`` moves the expected cycle by N cycles and serves only to
show the check failing.
After ``tests/run_bench.sh idle``, this command fails on all six timed
vectors::

    build/bench/obj/pcd_tb +test=idle +period_ns=0.888 +latency_offset=1

The first of its failures reads::

    BENCH FAIL at 23649.660 ns, cycle 26633: sign beat of vector 4 valid 1083 cycles after it was accepted into an idle design, expected 1084

The slice has a bench of its own (``pcd_slice_tb``, ``tests/run_slice_bench.sh``),
which drives its ports directly with every input random while its valid is
low and checks the partial sums and signs at the edges that the interface
gives. It runs in sign-off as an extra bench of the slice.

Resets
------

The table gives the run that covers each reset case of the requirements.
Both resets are driven at exactly their minimum lengths (16 ``clk`` cycles
and 4 ``apb_clk`` cycles) wherever a case asks for the minimum.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is checked
   * - core reset alone
     - ``reset_core``
     - the APB side keeps answering during it (ID read) and keeps its
       staging registers
   * - APB reset alone
     - ``reset_apb``
     - neither stream stalls while it is held, and vectors keep their
       parameter sets
   * - core reset in mid-traffic
     - ``reset_core``
     - vectors in flight give no sign vector, the readies and ``sgn_tvalid``
       are low from the third cycle, and the next vectors run on the reset
       set
   * - APB reset in mid-traffic
     - ``reset_apb``
     - staging registers and ``COMMIT`` read their reset values afterwards
   * - first cycle after the core reset
     - ``reset_core``
     - a vector and a beat held valid through the reset are taken in the
       first cycle in which each ready is high, between the third and the
       eighth cycle after ``rst_n`` rises
   * - first cycle after the APB reset
     - ``reset_apb``
     - a read set up in the cycle in which ``apb_rst_n`` rises waits for
       ``apb_pready`` and returns the reset value, and ``STATUS`` reads set
       up in each of the first eight cycles after an APB reset of 4 or 5
       cycles return the idle core's value 0x07
   * - each reset at its minimum length alone
     - ``reset_core``, ``reset_apb``
     - at power-up, in mid-traffic, in mid-commit (APB) and with the slices'
       clock gates closed (core)
   * - both resets at their minimum lengths together
     - ``reset_both``
     - at power-up and after random traffic with ``sgn_tready`` random
   * - from a random start state
     - ``reset_both``, all runs
     - power-up from random flop, memory and SRAM contents: in sign-off's
       gate-level simulation (three random starts and all ones, on both
       netlists) and in ``tests/run_bench.sh --random-start SEED`` on the RTL
   * - in each cycle of a transfer between the clocks
     - ``reset_both``
     - during a commit, a core reset from each core cycle (0 to 134 after the
       ``COMMIT`` write, and again from each cycle to three APB cycles past
       the commit's end with ``COMMIT`` read back to back), an APB reset from each APB cycle
       (0 to 13) and both together from each APB cycle. The commit then
       completes. After a core reset alone the vectors run on the set given
       below, and after the others on the reset set, the old set or the
       whole new set

A commit written while the core reset is held is covered by ``registers``.

The bench decides the set that must follow a core reset during a commit from
its own ``COMMIT`` reads. In both core-reset sweeps of ``reset_both`` it
reads ``COMMIT`` back to back (one read every two APB
cycles) from the write until it reads 0 with the core out of reset. Each read
gives ``COMMIT`` as it was at the end of its setup phase, and the reset takes
hold between the third and the fourth ``clk`` edge that samples ``rst_n``
low. The rules are these:

- A read of 1 after the fourth edge, or a commit written after it while
  ``rst_n`` is still low, means that the commit was pending when the reset
  took hold. Every vector accepted after the reset until the next commit
  must then run on the staged set, including the vector held valid through
  the reset and taken as ``sym_tready`` rises.
- A read of 0 before the third edge means that the commit had completed, so
  those vectors must run on the reset set.
- When the reset took hold between the last read of 1 and the first read of
  0, either set is accepted.
- ``COMMIT`` may read 0 while ``rst_n`` is still low only if its last read
  of 1 came less than two APB cycles after the fourth edge.

In the second sweep (seed 7) the staged set is demanded for resets starting
2 to 42 cycles after the write, the reset set from cycle 66 on, and either
set in between. Because the reads are 20 ns apart and a minimum reset
holds ``rst_n`` low for 14.2 ns, only the 80-cycle resets can show
``COMMIT`` falling too late in a reset.

The slice's own reset port is exercised by the slice bench's ``reset`` and
``gated_reset`` runs: 16 cycles or a little more, at the edge of a partial
sum or sign output, with the root gate open or closed, with commands and
writes during the reset that the slice must ignore, and a command in the
first cycle after it.
Two cases are not tested. A reset shorter than its minimum has no specified
outcome. The resets are asynchronous at their pins, but the bench changes
``rst_n`` only at a falling ``clk`` edge and ``apb_rst_n`` only at a rising
``apb_clk`` edge, and a zero-delay simulation has no metastability, so a
reset edge that meets a clock edge is not simulated. That case rests on the
two-flop synchronizers and on sign-off's crossing check.

The project's own checks are the four-state Icarus run in which no control
output is unknown after reset (``tests/xcheck``), the round-trip probe
(``tests/roundtrip``, 7 cycles for all four slices), and the bench built with
eight lanes (``tests/lanes4/run.sh 8``). Each has an option that shows it
failing on a bad input. The round-trip probe also runs on the final
netlists of both levels with the kit's cell models
(``make roundtrip-netlist``), once from all ones and once from random start
values, and reads 7 cycles on all four slices there too. A copy of the top
netlist with one more register on slice 2's residual inputs reads 8 cycles
for that slice and fails (``make roundtrip-netlist-fault``), while the bench
itself still passes on it.
``tests/run_bench.sh --random-start SEED`` runs the
bench with every flop, memory and SRAM word at a random value from time zero. The SRAM wrappers assert in every run that a read and
a write never meet.

Known weaknesses
----------------

- Six mutants survive the bench at the top, which catches 28 of 30 and 16
  of 20 (run records, Bench and mutants, and Release 1.0). Two of them change only power (a
  slice clock that never stops), and no port test can see them.
- The slice meets its release bar with nothing to spare. At a release only
  the slice's main bench counts, which is the top's bench with the slice
  where it stands, and it catches 26 of the slice's 30 general mutants (26
  needed) and 20 of 20 in control logic (``signoff run --release`` on the
  slice of the eighth pass, SIGNOFF PASS, run records, Eighth pass). The
  inverted clock of the slice's root gate, which makes every sign beat
  leave one cycle earlier, is caught by the sign-latency check (first in
  ``reset_core``). The four survivors change nothing at the top's ports,
  because the top holds the residual and command fields between commands,
  resets a slice one cycle after the hub, never issues a command off its
  fixed schedule and keeps a slice's clock running while a context is busy.
  A search with random commits, interleaved channel loads and core resets at
  256 offsets left the top's outputs equal in every cycle for these four
  (run records, Bench and mutants). The slice-level bench catches all 50 of
  them, but it counts only as an extra bench. The top's figures (28 of 30
  and 16 of 20) did not change, and gate-level simulation with the check
  passed in both levels' sign-off runs of the eighth pass.
- Sign beats that the bench takes in the first cycles after ``rst_n``
  falls, before the reset reaches the sign queue, are counted as flushed and
  are neither compared nor flagged, since the monitor's reset branch does
  not look at them.
- The bench accepts either parameter set for a vector that starts while a
  commit is in flight, so it cannot see which cycle the core takes the set.
  It does check that two vectors starting one phase apart can run on
  different sets, which they must when a commit lands between their starts.
- STATUS bits are checked only at the values that hold for several APB
  cycles, and right after an APB reset, because they lag the core. A bit
  that is wrong for only a cycle or two at a time would not be seen.
- The channel loader costs two cycles whenever consecutive beats go to
  different slices. The bench allows those stalls and checks nothing finer.

Checks on the layout
--------------------

Sign-off runs the bench on the synthesized and the final netlists (26 runs
at each level) and measures coverage, and in the release 1.0, 1.1 and 1.2 builds
and the eleventh pass both levels pass both checks (in the eleventh pass 100% of
lines and branches at the slice, 99.6% and 99.1% at the top), as does the
twelfth pass's top (99.6% and 99.1%). The project's own checks on the layout are the scan
shift simulation through every chain (``make scan-shift``), flat timing
across both levels with each level's extracted parasitics (``make
flat-timing``), the port-budget table (``make port-budgets``), the
idle-power ratio (``make idle-ratio``), the threshold-voltage mix and
utilization (``make cell-mix``), the clock-tree slew at every tree pin
(``make clock-slew``), the round trip on the final netlists (``make
roundtrip-netlist``) and the floorplan check on placed levels (``make
check-floorplan``). Their results on releases 1.0, 1.1 and 1.2 and on the
eleventh and twelfth passes are in the run records (runs, Release 1.0, Own
checks, Ninth pass, Own checks, Tenth pass, Own checks, Eleventh pass, Own
checks, and Twelfth pass, Own checks).

The top's clock ECO, ahead of the timing ECO, changes the clock tree on
purpose: it reroutes the nets that it edits, and lists any other clock net
whose wire the reroute changed; a clock net left without a wire fails it.
Its effect on the tree is judged by sign-off's clocks check and the own
clock-slew check on the finished top.

The top's floorplan gives each load of a constant a tie cell of its own and
fails if any tie cell drives other than one load. With the repair left out,
it stops on the synthesized tie cell, which has 62 loads (runs, Thirteenth
pass).

The top's global route stage blocks M5 and M7 along the slices' port edges
and fails with fewer than eight such keep-outs. Its code, run on a routed
top with the slices removed, stopped with none (runs, Fourteenth pass). The
clock stage's buffers for late port registers report the port registers'
spread at SS when they are done; sign-off's clocks check judges the result.

The top's ECO ends by routing the nets of any router marker that its
reroutes left again around a block on the marker (runs, Fifteenth pass). It
fails on a line of the router's report that it cannot read, on a missing
report and on a clock net whose wire changed beyond the tolerance below.
``make route-clean-fault``, one of the own checks, runs it on a copy of the
top's ECO result with a report whose box line lacks its comma, and must
see it fail; it was also seen failing on a missing report. The markers
that it leaves are judged by sign-off's routing check.

The ECO stage at both levels checks that the clock tree keeps its wires.
A clock net whose wire changed by more than a small reroute (a 25 um box or
5 um of wire) is taken again from a new extraction, and its loads' arrivals
must have moved within the range of the other clock loads. ``make
eco-clock-wires-fault`` (a removed clock wire) and ``make
eco-clock-arrivals-fault`` (a rerouted net with one load 2 ps off) must
fail.

Flat timing runs in OpenSTA, which passes no rising edge through a clock
gate whose enable or test enable is held at 1. The shift constraints
therefore hold the scan flops' SE pins, not ``scan_en`` and ``test_mode``,
and flat timing reads them as they stand. It fails if any register clock pin
has no clock edge.

The GDS stream checks that each slice's outline starts where the DEF
places it, after a relative LEF path had left the mirrored slices 104 um
off their places in the top's first GDS; on that path it reports the three
mirrored slices and stops.

``signoff/pending`` lists every open item.

Ninth pass
==========

The ninth pass rebuilt the top from its clock stage, in the same clone as
the eighth pass with its build folder, so that make's content stamps kept
every stage of the slice and the top's stages up to placement. The thread
count was fixed at 8. It aimed at the top's two open items of the eighth
pass, clock slew at the registers (124.0 ps at TT) and two router markers.

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - 12460b8
     - ``make top-final``: the top's clock stage to its finishing and
       stream-out
     - 1 h 25 min (clock stage 8 min, detailed routing 28 min, the two ECO
       rounds 39 min); no router marker after any routing step; the flow's
       own timing reads setup +21.3 ps and hold +9.9 ps
   * - a035211
     - pending rows only (no stage input); then ``make signoff-top``
       (the top's views and ``signoff run -j 8 --record``) and the
       project's own checks
     - sign-off 38 min with the views; see Sign-off and Own checks

The slice's files are those of the eighth pass and of release 1.0 (its
stamps kept every stage), so its sign-off of the eighth pass (SIGNOFF PASS
pcd_slice, 28 passed) and its release run (SIGNOFF PASS, 29 passed) stand
for this pass and were not run again.

Changes
-------

**Lanes beside the queue SRAMs.** Each queue SRAM splits the spine into two
lanes of about 12 um for 84 um of its length. In the eighth pass the top's
clock slew missed on three BUFx2 trim nets with registers in both lanes
beside the sign queue's SRAM, which the router took about 80 um round the
SRAM. The clock stage's slow-net step now finds each net on a BUFx2 or
BUFx4 with loads in both lanes beside an SRAM, and gives the loads of the
lane farther from the driver a copy of the driver at their centre. The
copy repeats the driver's chain of single-load buffers and clock gates
(with their enables), and of BUFx2 and BUFx4 buffers whatever their load,
up to a net with a stronger driver, so that the moved registers keep their
stage count and the lane crossing lies on a BUFx16f net. A chain stops at a
repeater more than 20 um away. Nets on BUFx16f buffers keep their loads:
14 of them crossed the lanes in the eighth pass and all stayed within the
limit.

**Register loads found.** The step now passes a split's loads as objects.
Before, ``get_pins`` on a list of names lost every register name with
escaped brackets, and ``insert_buffer`` only warned, so no split of
register loads had taken effect.

**Slow trim nets resized.** A slow net on a BUFx2 or BUFx4 now takes the next
size instead of a split. Once splits worked, a BUFx2 after the trim kept
seven registers and drove a new buffer 14 um away, at 64.4 ps on estimates.

Placement trials
----------------

Each trial ran the top's clock stage alone on the eighth pass's placed top,
in a scratch copy at 4 threads, and was read on placement estimates at SS:
the skew of the registers after the stage, the BUFx2 and BUFx4 nets left
with loads in both lanes beside an SRAM, and the slowest clock net.

.. list-table::
   :header-rows: 1

   * - trial
     - skew (ps)
     - weak nets across
     - slowest net (ps)
   * - eighth pass (no lane step, splits of register loads without effect)
     - 54.6
     - 8
     - 57.2
   * - copies for lanes and for the groups of slow nets
     - 82.6
     - 0
     - not read
   * - copies for lanes only, buffers for slow nets
     - 61.7
     - 1 (a BUFx4 ahead of a copied gate)
     - not read
   * - the same, chains through BUFx2 and BUFx4 nets
     - 61.7
     - 0
     - 113.9 (copies of repeated chains 55 to 87 um from one BUFx16f)
   * - the same, with no split after the trim
     - 55.4
     - 0
     - 106.9 (an upper tree net left unsplit)
   * - chains through BUFx2 and BUFx4 nets, stopping at repeaters 20 um away
     - 61.7
     - 0
     - 78.1
   * - the same, lanes only on BUFx2 and BUFx4 nets
     - 60.6
     - 0
     - 64.4 (a trim BUFx2 on a split buffer 14 um away)
   * - the same, slow BUFx2 and BUFx4 nets resized (commit 12460b8)
     - 64.0
     - 0
     - 49.5

The committed stage, run by make at 8 threads, gave the same figures as its
trial.

Sign-off
--------

The top's run is ``signoff run -j 8 --record`` from ``make signoff-top``,
so ``runs/signoff.csv`` now holds the top's figures of this pass and the
slice's of the eighth pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top, ninth pass
     - top, eighth pass
     - top, release 1.0
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 27 passed; failed: routing, clocks
     - SIGNOFF FAIL, 25 passed
   * - setup at SS (ps)
     - +21.3
     - +18.0
     - -7.7
   * - hold at FF (ps)
     - +9.2
     - +9.5
     - +9.9
   * - clock skew, port skew at SS (ps)
     - 65.1, 31.1
     - 92.8, 29.7
     - 63.8, 28.7
   * - clock slew at the registers, TT (ps)
     - 37.0
     - 124.0 on 7 of 6,350 pins
     - 64.9 on 3 pins
   * - router markers
     - 0
     - 2
     - 0
   * - static IR drop
     - 1.26% VDD, 1.37% VSS
     - 1.37%
     - 1.26% VDD, 1.37% VSS
   * - power at TT (mW)
     - 170.0
     - 170.0
     - 170.0
   * - cell area (um2), utilization
     - 4,872.7, 92.1%
     - 4,874.0, 92.1%
     - 4,849.7, 92.0%
   * - DRC, in the sampled windows
     - 0 in 145 of 725
     - 0 in 145 of 725
     - 0 in 145 of 725
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants, general and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The top's sign-off read::

    PASS  clocks       16 of 16 items passed, 600 s
    PASS  routing      6 of 6 items passed, 459 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check read the slice's sign-off report of the eighth pass, on the
same slice files. The worst setup path runs from ``u_hub.pair_sum[0][547]_reg``
into ``u_hub.total[235]_reg``, the worst hold path at FF from
``u_hub.rounded[60]_reg`` into ``u_hub.rho_symbol[0][198]_reg``.

**Clock.** The registers clock at 431.0 to 496.1 ps at SS after routing (flow
extraction; skew 65.1 ps against 92.8 ps in the eighth pass). Ahead of the
trim the slow-net step split 21 nets, now with their register loads. After
the trim and the moves it gave seven trim nets, each with one register in
the far lane beside a queue SRAM, a copy of their one or two trim buffers
there, resized six trim buffers and split one net. No BUFx2 or BUFx4 net
crosses a queue SRAM after the stage, and sign-off's worst register clock
slew is 37.0 ps at TT.

**Routing.** The detailed router and both ECO reroutes ended with no marker
(the first reroute held one for 16 iterations and cleared it). No keep-out
was added along the slices' edges. The markers of the eighth pass lay at an
M6 wire end at x = 144.875 um, over the last M5 track west of ``u_slice3``
(x = 144.876 um), whose 32 nm wire reaches past the slice's edge at
144.882 um; the router left that spot in two reroutes, and this pass's
routing did not repeat it. A keep-out on that track along the slices'
edges remains a choice for a later pass.

**ECO.** The first round took setup from -46.1 to +20.0 ps and hold from
-23.5 to +10.0 ps on the extraction (317 cells added, 1,173 nets routed
again); the second started at +9.2 ps after the reroute and reached
+20.9 ps by resizing 15 cells (21 cells added by its slew and hold repair,
73 nets routed again). Sign-off reads +21.3 ps.

Own checks
----------

The project's own checks ran on the final netlists with sign-off's
extraction, in two ``make -k`` runs beside and after the top's sign-off
(``model-check sim-check scan-shift cell-mix clock-figures
roundtrip-netlist``, then ``flat-timing port-budgets port-budgets-fault
idle-ratio clock-slew``). The slice's extraction and netlist are those of
the eighth pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model and simulations
     - pass: the model's hand-computed values and float check, the
       four-state reset check (and its fault case), the round trip on the
       RTL (7 cycles on all four slices), the eight-lane bench
   * - scan shift
     - pass: 8 chains in the slice, 48 at the top; the broken-chain case
       fails as it should
   * - flat timing
     - pass in both modes: setup +14.6 ps at SS (``chl_tvalid`` into a
       clock gate's enable), hold +23.9 ps at SS and +9.2 ps at FF, the
       boundary +194.3 ps setup at SS and +15.1 ps hold at FF
   * - port budgets
     - pass, every group; the worst flat margin is +15.1 ps (outputs, hold
       at FF) and the worst slice-alone margin +11.8 ps (residuals, hold at
       FF); the fault case fails as it should
   * - idle ratio
     - pass: 7.31% (5.01 of 68.51 mW of standard-cell power at TT, netlist
       activity, sign-off's TT extraction); the case with the workload's
       activity in the idle window fails as it should
   * - cell mix
     - pass: SLVT 7.1% of the slice's cells and 10.0% of the top's (limit
       35%)
   * - clock slew at every tree pin
     - slice pass (eighth pass, worst 54.6 ps at SS); top fail: 2 of
       11,027 tree pins over 60 ps, 69.1 ps at SS, 67.6 ps at TT and
       68.0 ps at FF, at the inputs of ``clkbuf_1_0__f__29818__split2_gclk``
       and ``clkbuf_1_1__f__29818__split2_gclk`` (against 17 pins and
       160.8 ps in the eighth pass)
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices

**The two tree pins.** Both hang on ``clknet_0__29818__split2_gclk``, the
net of the first tree buffer behind the split gate ``_29818__split2``. The
buffer stands beside its gate in the west lane beside the sign queue's SRAM
(114.6, 52.5 um), and its two loads, the next tree level, in the east lane
(134.4 um, at y = 47.5 and 57.3 um). The router ran the net 36 um south on
M5, across the SRAM on M6 at y = 16 um and back up the east lane, about
97 um against 25 um direct. The net is driven by a BUFx16f, which the lane
step leaves alone; in the eighth pass the same net read under the limit.
Sign-off's clock check reads only register clock pins, where this pass is
within the limit (37.0 ps at TT).

Release run
-----------

``signoff run --release -j 8`` ran once on the top, in the same clone, on
the files of this pass::

    PASS  mutants      2 of 2 items passed, 1753 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pcd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release the top's bench caught 28 of the 30 general mutants and 16 of
the 20 control mutants (bars 85% and 70%), every recorded figure matched
``runs/signoff.csv``, and the levels check read the slice's release run

of the eighth pass (SIGNOFF PASS pcd_slice, 29 passed), which was made on
the same slice files and stands for release 1.1. The figures of the
README were compared with this run's report and agree.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause and next step
   * - the top's own clock-slew check
     - 2 tree pins over 60 ps, 69.1 ps at SS (this pass)
     - the first tree buffer of a split gate in the west lane beside the
       sign queue's SRAM drives the next level in the east lane, and the
       router takes that BUFx16f net round the SRAM; a gate whose tree lies
       in the other lane should move there with its first buffer. Two
       placement trials (below) test that; neither is committed.

Two placement trials of the clock stage tried the next step, each on the
eighth pass's placed top in a scratch copy (at 4 and at 8 threads):

- A gate whose first buffer stood in the other lane moved to that buffer.
  It moved two gates, but not ``_29818__split2``, whose first buffer lies in
  the gate's lane and whose next tree level does not.
- A gate whose first buffer's loads lie across a queue SRAM from it moved,
  with that buffer, to the loads' centre. It moved four gates, among them
  ``_29818__split2``. The BUFx16f nets with their driver in one lane and
  every load in the other fell from 9 to 7, and ``clknet_0__29818__split2_gclk``
  is no longer among them. Skew after the stage was 64.6 ps against 64.0 ps,
  the slowest clock net read 49.5 ps on estimates as before, and no BUFx2 or
  BUFx4 net crossed the lanes. The moved gates' enables cross the SRAM
  instead, and their timing has not been read.

Such a trial is one clock stage on the eighth pass's placed top, so a
change found there needs the top rebuilt from its clock stage (about 1 h 25 min) and signed off again (about 40 min) before it
counts.

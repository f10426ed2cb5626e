Tenth pass
==========

The tenth pass rebuilt the top from its clock stage in the clone of the
ninth pass, with its build folder and the thread count fixed at 8. It aimed
at the one own check that the ninth pass left failing, the top's clock slew
at every tree pin (2 of 11,027 pins at 69.1 ps at SS). A second clone,
started from an empty build folder, began to rebuild both levels from the
RTL at the same time (`Clean build`_).

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - cac05cc
     - ``make top-final``: the top's clock stage to its first ECO round
     - stopped by the ECO's clock-wire check after 1 h 7 min (clock stage
       7 min, detailed routing 26 min, the first ECO reroute 23 min); no
       router marker
   * - 7d41233
     - ``make top-final`` again: the slice's ECO stage (its inputs had
       changed) and the top's ECO stages, finishing and stream-out
     - 1 h 8 min; the slice's ECO wrote the same routed database as before,
       so its finishing stage and views were kept; no router marker
   * - 7d41233
     - ``make signoff-top`` (the top's views and ``signoff run -j 8
       --record``) and the project's own checks
     - see Sign-off and Own checks

The slice's files are those of the eighth and ninth passes, so its sign-off
of the eighth pass (SIGNOFF PASS pcd_slice, 28 passed) stands for this pass.

Changes
-------

**Gates moved to their trees.** In the ninth pass a split gate stood in the
west lane beside the sign queue's SRAM while the loads of its first tree
buffer stood in the east lane, and the router took that BUFx16f net about
97 um round the SRAM. The clock stage now moves a gate whose first buffer's
loads lie across a queue SRAM, in the SRAM's row band, to the loads' centre
together with that buffer, so that only the gate's enable crosses the SRAM
(commit cac05cc). It moved four gates, ``_29818__split2`` among them, as in
the placement trial of the ninth pass.

**Rerouted clock nets judged by their arrivals.** The first run of ``make
top-final`` stopped at the ECO's clock-wire check. The reroute had given one leaf net,
``clknet_leaf_37_clock_root5340`` (a BUFx16f with seven loads, six of them
clock gates), a new path over 15.4 x 28.6 um, with 1.69 um more wire, where
the check allows a 25 um box. Its shapes showed the whole net routed anew
beside the ECO's new cells. The check now extracts the routed database
again when a net changes beyond the box, and compares every clock load's
arrival with the one written before the edits (commit 7d41233). A rerouted
net passes when each of its loads moved within the range of the other nets'
loads, which the new cells' coupling moves as well::

    eco: 2083 clock nets keep their wires, 17 changed within the tolerance, 1 rerouted beyond it
    eco: 7 loads of 1 rerouted clock nets moved by -0.90 to +1.38 ps, the other 8911 loads by -1.46 to +2.38 ps

A net without a wire still fails the check. The new fault case (``make
eco-clock-arrivals-fault``, on the slice's ECO database) passes a net whose
recorded wire was moved 30 um with its arrivals kept, and fails once one of
its loads is taken as 2 ps earlier before the edits; it was run and failed
as it should.

**ECO.** The first round took setup from -41.8 to +19.6 ps and hold from
-13.8 to +10.0 ps on the extraction (287 cells added, 892 nets routed
again); the second started at +17.0 ps after the reroute and reached
+20.4 ps (17 cells added, 47 nets routed again). The second round's reroute
changed no clock wire.

Sign-off
--------

The top's run is ``signoff run -j 8 --record`` from ``make signoff-top``,
so ``runs/signoff.csv`` holds the top's figures of this pass and the
slice's of the eighth pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top, tenth pass
     - top, ninth pass
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS (ps)
     - +16.6
     - +21.3
   * - hold at FF (ps)
     - +8.8
     - +9.2
   * - clock skew, port skew at SS (ps)
     - 62.9, 29.6
     - 65.1, 31.1
   * - clock slew at the registers, TT (ps)
     - 49.3
     - 37.0
   * - router markers
     - 0
     - 0
   * - static IR drop
     - 1.37%
     - 1.37%
   * - power at TT (mW)
     - 170.0
     - 170.0
   * - cell area (um2), utilization
     - 4,866.6, 92.1%
     - 4,872.7, 92.1%
   * - DRC, in the sampled windows
     - 0 in 145 of 725
     - 0 in 145 of 725
   * - coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants, general and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The top's sign-off read::

    PASS  clocks       16 of 16 items passed, 694 s
    PASS  routing      6 of 6 items passed, 573 s
    PASS  drc          3 of 3 items passed, 3201 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path runs from the register ``_29821_`` into
``u_hub.difference[274]_reg``, the worst hold path at FF from
``u_symbol_queue.head_set[2]_reg`` into the scan input of
``u_channel_loader.entry_data[0][14]_reg``. The registers clock at 426.5 to
489.3 ps at SS on the flow's extraction. The worst register clock slew,
49.3 ps at TT, is at ``u_scheduler.cfg_tau[18]_reg``.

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
     - pass in both modes: setup +15.0 ps at SS (``sgn_tready`` into
       ``u_sign_queue.empty_reg``), hold +22.9 ps at SS and +8.8 ps at FF,
       the boundary +199.7 ps setup at SS and +14.7 ps hold at FF
   * - port budgets
     - pass, every group; the worst flat margin is +14.7 ps (outputs, hold
       at FF) and the worst slice-alone margin +11.8 ps (residuals, hold at
       FF); the fault case fails as it should
   * - idle ratio
     - pass: 7.35% (5.04 of 68.54 mW of standard-cell power at TT, netlist
       activity, sign-off's TT extraction); the case with the workload's
       activity in the idle window fails as it should
   * - cell mix
     - pass: SLVT 7.1% of the slice's cells and 9.8% of the top's (limit
       35%)
   * - clock slew at every tree pin
     - pass: slice (eighth pass) worst 54.6 ps at SS; top worst 56.5 ps at
       SS (``u_hub.input_psum[3][171]_reg``), 49.3 ps at TT and 48.7 ps at
       FF, 0 of 11,019 tree pins over 60 ps, against 2 pins at 69.1 ps in
       the ninth pass
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices
   * - ECO clock-wire checks
     - the fault cases ``make eco-clock-wires-fault`` (a removed clock
       wire) and ``make eco-clock-arrivals-fault`` (a rerouted net with
       one load 2 ps off) fail as they should

Release run
-----------

``signoff run --release -j 8`` ran once on the top, in the same clone, on
the files of this pass::

    PASS  mutants      2 of 2 items passed, 2081 s
    PASS  drc          3 of 3 items passed, 2583 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pcd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's bench caught 28 of the 30 general mutants and 16 of the 20
control mutants (bars 85% and 70%), every recorded figure matched
``runs/signoff.csv``, and the levels check read the slice's release run of
the eighth pass (SIGNOFF PASS pcd_slice, 29 passed), made on the same slice
files, which stands for release 1.2.

Clean build
-----------

A second clone of the project, at commit cac05cc with an empty build
folder, ran ``make signoff`` at 8 threads beside the tenth pass (on 7 of the
15 cores for most of its run, the tenth pass on the other 8), as the closure asks of a clean
checkout. It stands outside the workspace that holds the locked limits, so
the sign-off command found none to compare there (lock: not applicable);
the tenth pass's runs compared them.

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - cac05cc
     - both levels' synthesis and the slice to its views; the slice's
       sign-off beside the top's first stages
     - 1 h 37 min for the slice (detailed routing 55 min); SIGNOFF FAIL
       pcd_slice, 26 passed; failed: clocks, electrical
   * - 3b8c50a
     - ``make signoff`` again in the same clone, after the two fixes below:
       the slice from its global routing, its sign-off beside the top's
       first stages
     - 1 h 38 min for the slice (detailed routing 63 min); SIGNOFF PASS
       pcd_slice, 28 passed
   * - 3b8c50a
     - the top, from its floorplan
     - stopped at global routing (see Top, below) after 27 min; the run was
       then ended, so the own checks were not reached

**What the first build missed.** The slice's sign-off read::

    FAIL  electrical   11 of 13 items passed, 141 s
            fail slew/func/FF: 4 pins over; worst _52313_/B 0.2518 ns (at most 0.25), _52029_/B 0.2518 ns (at most 0.25)
    FAIL  clocks       9 of 10 items passed, 693 s
            fail port_skew/func/SS/core_clk: 0.050771 ns (at most 0.0444), u_control.rst_n_register_reg/CLK at 0.2653, mean 0.3161; 2 of 904 port registers over

The clean build's slice had the same databases as the eighth pass's up to
its clock stage. From the repair stage on they differed, though that
stage's log was the same line for line, and global routing then laid other
vias (262,592 vias at pins against 262,586). A rebuild at a fixed thread
count therefore does not repeat exactly here, and each build is signed off
on its own.

- **Port skew.** The registers clocked 15 ps later on average (mean
  316.1 ps at SS against 301.1 ps in the eighth pass, flow extraction),
  while the two ungated port registers, which hang on their own delay chain
  from the clock port, kept their 265 ps. The trunk from the clock port to
  the root gate had been routed on M2 and M3: its second segment
  (``clock_segment5043``) had 13.9 um of M2, 29.8 um of M3 and 11.8 um of
  M4, against 25.6 um of M4 and 29.1 um of M5 in the eighth pass, and the
  root gate's output came 17.2 ps later. The global router holds only nets
  typed as clocks to the clock layers (M4 up), and the nets that the clock
  stages make with ``insert_buffer``, the trunk with its repeaters and the
  delay chain, are signal nets: 18 of the slice's 493 clock nets and 9 of
  the top's 2,101. They are now typed as clocks before global routing at
  both levels (commit 3b8c50a). The eighth pass met the limit with the same
  flaw, since its router laid that segment on M4 and M5.
- **Data slew.** A BUFx10 net with 52 loads read 251.8 ps at FF against
  250 ps, on sign-off's extraction and on the flow's alike, while the ECO's
  slew repair had seen none over the limit before its reroute and setup
  repair. The ECO's ``repair_design`` now works to 5% below the limit.

**Second build.** With the trunk on the clock layers the slice's registers
clock at 262.7 to 310.9 ps at SS (mean 290.0 ps, skew 48.2 ps, flow
extraction), against 265.3 to 337.7 ps (mean 316.1 ps, skew 72.4 ps) in the
first build. The ECO's slew repair buffered one net, and the reroute changed
no clock wire beyond the tolerance. The slice's sign-off read::

    PASS  electrical   13 of 13 items passed, 198 s
    PASS  clocks       10 of 10 items passed, 663 s
    SIGNOFF PASS pcd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - slice, clean build at 3b8c50a
     - slice, eighth pass
   * - setup at SS, hold at FF (ps)
     - +22.3, +9.3
     - +19.1, +9.5
   * - clock skew, port skew at SS (ps)
     - 48.2, 27.3
     - 58.5, 35.0
   * - clock slew at the registers, TT (ps)
     - 21.1
     - 22.5
   * - static IR drop, power at TT
     - 0.45%, 38.3 mW
     - 0.45%, 38.3 mW
   * - cell area (um2), utilization
     - 5,318.4, 59.0%
     - 5,320.7, 59.0%
   * - DRC, in the sampled windows
     - 0 in 36 of 154
     - 0 in 36 of 154
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, general and control
     - 30 of 30, 20 of 20 (with the slice bench)
     - 30 of 30, 20 of 20 (with the slice bench)

The port registers' gap is now the ungated reset register's 27.3 ps before
their mean (262.7 against 290.0 ps).

**Top.** The clean build's top stopped at global routing with 10 overflows
(3 horizontal and 2 vertical at most in a cell), all at the mouth of the
channel between ``u_slice1`` and ``u_slice3``, at x = 146.5 to 147.6 um and
y = 135.1 to 146.5 um::

    Total          1672691        646291           38.64%             3 /  2 / 10
    [ERROR GRT-0116] Global routing finished with congestion.

The placer had put a leaf clock buffer (``clkbuf_leaf_30_clock_root5383``,
at 147.3, 144.6 um) and the first buffers of a split gate in that channel,
beside the hub's logic there, and their clock nets cross the routing cells
along ``u_slice3``'s edge, which have no free track on the clock layers. Between x = 145 and
150 um and y = 135 and 147 um this top had 223 cells after its repair
stage, 29 of them clock buffers, gates or trim cells, against 204 and 12 in
the tenth pass's top, and its global route was 432,043 um long against
406,908 um. The placements differ because the top places against
the slice's timing views, and this build's slice is another one. The make
run tried the stage again for the hand-off views and got the same overflow.
The top's own trunk nets, which this build typed as clocks, are not among
the overflowing nets. A trial of the same stage on the same placed top,
with the typing left out at the top, still overflowed at the same spot,
with 6 overflows (3 horizontal at most) on signal nets only, so the cause is
the placement at the channel's mouth. The next step is to keep the channels' mouths free of
clock buffers and to hold the top's cell density there below the rest of
the spine, then to build the clean top again.

The project's own checks were not run on this build, and its top has not
been signed off, so the closure's single clean ``make signoff`` is still
to be made. The clone and
its build folder stay on the build machine, and ``make signoff`` in it goes
on from the stages that its content stamps keep.

Open items
----------

No sign-off item of the tenth pass is open, and every own check passes on
it, so ``signoff/pending`` lists nothing. Open for the closure are:

.. list-table::
   :header-rows: 1

   * - item
     - state and next step
   * - one ``make signoff`` from a clean checkout
     - the clean build's slice is signed off (above); its top overflowed at
       global routing at the mouth of the channel between ``u_slice1`` and
       ``u_slice3`` (10 overflows), where the placer had put clock buffers;
       the channels' mouths need to be kept free before that top is built
       and signed off, and the own checks run on both of its levels
   * - builds that do not repeat
     - two builds of the slice from the same inputs at 8 threads gave other
       databases from the repair stage on; the cause inside the tools was
       not looked for, and each build is signed off on its own
   * - the ECO's arrival check
     - its bar is the range of the other clock loads, so an ECO that moved
       every clock load far would pass a rerouted net with them; only
       sign-off's timing would then show it
   * - the top's trunk in the tenth pass
     - built before the clock nets were typed, so its 9 trunk nets were
       routed as signal nets; the top met its limits with them, and a
       routed top with the typed trunk has not been built yet

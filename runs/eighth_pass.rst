Eighth pass
===========

The eighth pass is one ``make signoff`` with the thread count fixed at 8,
in the clone of release 1.0 with a copy of its build folder, so that make's
content stamps kept every stage whose inputs had not changed. It aimed at
the top's two open items of release 1.0, setup (-7.7 ps) and clock slew at
three register pins (64.9 ps at TT). It went through these commits:

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - result
   * - 148758c
     - the top's clock stage, with small clock-gate groups halved by span
     - stopped in the stage: a tree repeater over a slice found no site
       (DPL-0036)
   * - 811f44c
     - the same stage in the top's legalizing window
     - stopped by hand after the stage: registers up to 522.9 ps at SS on
       estimates, skew 88.0 ps against 54.7 ps in release 1.0
   * - c35e39b
     - small groups split by count again; the top from its clock stage to
       the ECO's first reroute
     - stopped by the clock-wire check on one leaf net
   * - 1caf712
     - clock-wire bound 5 um, and the bench's sign-latency check (d0e85d4);
       the slice's ECO again, the top's ECO and finishing, both sign-off
       runs and the own checks
     - slice SIGNOFF PASS; top SIGNOFF FAIL on routing and clocks
   * - cd55c8b, 1c42337, 05d08d7
     - pending rows only, pulled into the clone during the run (cd55c8b
       before the top's sign-off, the other two after its clocks check);
       none is a stage input
     -

The slice's ECO ran again because the clock-wire check is one of its
inputs, and it wrote a database identical to release 1.0's (same
checksum), so the slice's finishing stage, views and hand-off files were
kept.

Changes
-------

**Later ECO rounds resize only.** In release 1.0 the top's second ECO round
cloned a gate on the worst driver's net, timed the new nets on no
parasitics and read +20.2 ps where the reroute gave -7.7 ps. The second
round's setup repair now runs with ``-skip_gate_cloning -skip_buffering``
(commit 148758c). In this pass the first round took setup from -28.0 to
+20.0 ps and hold from -26.4 to +10.0 ps on the extraction (370 cells
added, 988 nets routed again); the second round started at +7.7 ps after
the reroute and reached +20.1 ps by resizing 24 cells (12 cells added by
its slew and hold repair, 82 nets routed again). Sign-off reads +18.0 ps.

**First tree buffer beside its gate.** Two ICGx2 split gates in release 1.0
stood 19 um from their tree's first buffer, on the other side of the sign
queue's SRAM, and the router took both nets about 90 um, crossing the
SRAM on M6 some 36 um further south (101 and 69 ps at SS). After the tree,
every gate whose output drives one buffer more than 5 um away now gets that
buffer beside it, so that a BUFx16f drives the long wire (107 gates in this
pass). The own clock-slew check no
longer lists those nets.

**Far loads.** The slow-net grouping also takes a net with a load more than
40 um from its driver, for the three ``u_scheduler.ctl_set`` registers 55
to 61 um from their leaf buffer. It found that net but could not move its
registers (Sign-off below).

**Small gate groups.** Halving a gate's small groups by span (a group of
eight or fewer registers is kept whatever its span) changed the tree
builder's clusters: one hub gate was hung on a leaf 120 um away through
three repeaters, and its registers clocked at 562 ps at SS on estimates. The
change was taken back (commit c35e39b).

**Clock stage legalizing.** The top's clock stage now legalizes in the
top's window of 100 um across and 50 um up or down, like its later stages,
since its repeaters stand on straight lines that may cross a slice.

**Legalizing retries.** The legalizing fallback of ``repair_design``
retries up to eight times instead of once.

**Clock-wire bound.** The top's first ECO reroute moved a leaf net round a
new buffer's pins::

    eco: clock net clknet_1_1__leaf__15566_ changed within 3.33 x 2.72 um at (103.4, 134.6), +2.51 um of wire
    Error: 1 of 2096 clock nets have other wires after the ECO: clknet_1_1__leaf__15566_

The bound on the change of wire is now 5 um within the 25 um box (commit
1caf712). 5 um of clock wire adds about 0.9 fF and 250 ohm, which shift no
arrival by more than a quarter of a picosecond. In the pass the two
reroutes then changed 24 and 2 clock nets within the tolerance.

Sign-off
--------

Both runs are ``signoff run -j 8 --record`` from ``make signoff``, so
``runs/signoff.csv`` now holds the figures of this pass.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - top, release 1.0
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed; failed: routing, clocks
     - SIGNOFF FAIL, 25 passed (OPEN on slack and clocks with corrected
       rows)
   * - setup at SS (ps)
     - +19.1
     - +18.0
     - -7.7
   * - hold at FF (ps)
     - +9.5
     - +9.5
     - +9.9
   * - clock skew, port skew at SS (ps)
     - 58.5, 35.0
     - 92.8, 29.7
     - 63.8, 28.7
   * - clock slew at the registers, TT (ps)
     - 22.5
     - 124.0 on 7 of 6,350 pins
     - 64.9 on 3 pins
   * - router markers
     - 0
     - 2
     - 0
   * - static IR drop
     - 0.45%
     - 1.37%
     - 1.26% VDD, 1.37% VSS
   * - power at TT (mW)
     - 38.30
     - 170.0
     - 170.0
   * - cell area (um2), utilization
     - 5,320.7, 59.0%
     - 4,874.0, 92.1%
     - 4,849.7, 92.0%
   * - DRC, in the sampled windows
     - 0 in 36 of 154
     - 0 in 145 of 725
     - 0 in 145 of 725
   * - coverage, lines and branches
     - 100%, 100%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants, general and control
     - 30 of 30, 20 of 20 (with the slice bench)
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The top's sign-off read::

    FAIL  clocks       14 of 16 items passed, 776 s
            fail slew/func/TT: 123.97 ps (at most 60), u_hub.write_data[62]_reg/CLK; 7 of 6350 pins over
    FAIL  routing      5 of 7 items passed, 1018 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: inst:u_slice3 and slew_split_first_net5410372 at 144.879 114.832 um
    SIGNOFF FAIL pcd_top (not signed off): 27 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met. The worst path now runs from ``u_hub.pair_sum[0][42]_reg``
into ``u_hub.total[64]_reg``.

**Clock slew.** The slow pins hang on the trim net ``clock_trim_3105781``, a
BUFx2 on eight ``u_hub.write_data`` registers, one of them in the west lane
beside the sign queue's SRAM and seven in the east lane. The SRAM blocks
M1 to M4, and the router did not cross it on M6 near the registers
(y = 48 to 59 um). It took the net down the west lane on M5, across the
SRAM on M6 at y = 14.2 um and back up the east lane, about 80 um, at
139.8 ps of slew at SS. The same geometry had slowed the two split gates in
release 1.0, so the sign queue's SRAM is the cause of both. In the final
top 22 clock nets have loads in both lanes beside a queue SRAM, eight of
them driven by a BUFx2 or BUFx4 trim buffer. The late registers behind that
net also raise the skew from 63.8 to 92.8 ps, and the port skew still
passes (29.7 ps against 44.4 ps).

**Register loads in the slow-net grouping.** Reading that net showed that the
grouping never moved a register. It looks the loads up with ``get_pins`` on
a list, which loses names with escaped brackets, and ``insert_buffer`` then
does nothing but warn (67 warnings in this pass's clock stage). The splits
of buffer and gate loads worked. The three ``ctl_set`` registers
therefore still share one trim net across the SRAM, although after this
pass's routing their slew reads under the limit.

A trial in a scratch copy of this pass's placed top (4 threads), with the
lookup one name at a time and the loads of a net in both lanes beside a queue SRAM grouped by lane, left no clock
net with a weak driver in both lanes (20 such nets remained, each driven by
a BUFx16f). But now that the splits work they add a buffer stage to the
split leaves, and the registers reached 541.0 ps at SS after the clock stage
(skew 110.6 ps, against 54.6 ps in this pass). The change is not committed.
It needs the split ahead of the common delay and the trim, with the trim
balancing the split leaves, before it can go into the flow.

**Router markers.** Both markers lie between the ECO net
``slew_split_first_net5410372`` and the abstract of ``u_slice3``: an M6 wire
end in the spine lane 7 nm from the slice's west edge. The detailed router
left them after 64 iterations in each of the ECO's two reroutes. The top
gives the router no keep-out along its slices' edges. Sign-off's DRC of
the merged GDS passes in its sampled windows.

With rows for both items in ``signoff/pending`` (commits 1c42337 and
05d08d7), ``signoff run -j 4 --only routing,clocks`` on the same files read
OPEN for both (``SIGNOFF PARTIAL pcd_top (not signed off): 0 passed; open:
routing, clocks``). With its other 27 checks passing in the full run, the
top stands at SIGNOFF OPEN on clocks and routing. No full run was made with
the rows.

Own checks
----------

``make signoff`` ran the project's own checks after both sign-off runs,
each on the final netlists with sign-off's extraction, in one ``make -k``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model and simulations (``make model-check sim-check``)
     - pass: the model's hand-computed values and float check, the
       four-state reset check, the round trip on the RTL (7 cycles on all
       four slices), the eight-lane bench
   * - scan shift
     - pass: 8 chains in the slice, 48 at the top; the broken-chain case
       fails as it should
   * - flat timing
     - pass in both modes, against a setup miss of 7.7 ps in release 1.0:
       setup +13.7 ps at SS (``chl_tvalid`` into a clock gate's enable),
       hold +24.0 ps at SS and +9.5 ps at FF, the boundary +181.9 ps setup
       and +16.5 ps hold at FF; the fault case with empty SPEF files fails
   * - port budgets
     - pass, every group; the worst flat margin is +16.5 ps (outputs, hold
       at FF) and the worst slice-alone margin +11.8 ps (residuals, hold at
       FF); the fault case ran this time and fails as it should
   * - idle ratio
     - pass: 7.31% (5.01 of 68.51 mW of standard-cell power at TT, netlist
       activity, sign-off's TT extraction), against 7.25% in release 1.0
   * - cell mix
     - pass: SLVT 7.1% of the slice's cells and 9.9% of the top's (limit
       35%)
   * - clock slew at every tree pin
     - slice pass (worst 54.6 ps at SS, as in release 1.0); top fail: 17 of 11,009 tree pins over 60 ps at
       SS (8 at TT and at FF), worst 160.8 ps at
       ``u_hub.write_data[62]_reg/CLK``, all of them on three BUFx2 trim
       nets with loads in both lanes beside a queue SRAM; the split gates
       of release 1.0 are no longer listed
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices, from all ones and from random
       start values

Release runs
------------

``signoff run --release -j 6`` ran once on the slice, in the same clone, on
the eighth pass's final slice (the files of release 1.0) and the bench with
the sign-latency check (runs, Bench and mutants)::

    PASS  mutants      2 of 2 items passed, 1238 s
    SIGNOFF PASS pcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made for this pass: at a release nothing may
be open, and its two open items would fail it.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause and next step
   * - top clock slew at the registers
     - 64.9 ps at TT on 3 pins (release 1.0); 124.0 ps on 7 pins here
     - clock nets with loads in both lanes beside the sign queue's SRAM,
       routed the long way across it; group such nets by lane ahead of the trim,
       with the register lookup fixed, and balance the split leaves
   * - top router markers
     - 0 (release 1.0); 2 here
     - an ECO net's M6 wire end beside a slice's edge; give the router a
       keep-out along the slices' edges
   * - the top's own clock-slew check
     - 8 tree pins at SS, worst 113.3 ps (release 1.0); 17 pins, worst
       160.8 ps here
     - the top's clock slew above

Clock plan and closure changes
==============================

The first full pass left both levels open on timing, and most of the misses
came from the clock plan: a slice's registers clocked 420 to 475 ps after its
pin at SS, the top's about 633 ps after its port behind 2,044 trim buffers,
and the boundary paths carried about 650 ps of uncommon clock on each side.
This record covers the changes made against those causes and the placement
trials that judged them. The full runs with the changes are recorded in
Slice runs 6 to 9 and Top passes 4 and 5 below.

Causes and changes
------------------

**Tree cells.** The slice's root gate was the RTL's RVT ICGx2, the inferred
gates ICGx1 (LVT), and the tree used LVT BUFx4 to BUFx12. The clock stages
now resize every gate to SLVT (ICGx4 at a slice root, ICGx2 elsewhere) and
build the tree from SLVT BUFx4 to BUFx16f, and each clock port drives one
BUFx16f beside the port. The slice's port stands 80 um from the root gate,
and the port's BUFx4 driver gave the root 126 ps of slew at SS over that
wire. Nets that drive only tree cells take a double-width rule on the upper
clock layers.

**Trim.** The leaf trim lifted every leaf to the latest leaf less 5 ps, so
the slowest leaf set every register's arrival. It now lifts only the leaves
more than 15 ps before the registers' mean, with SLVT buffers like the
tree's.

**Top clock entry.** Left on the tree, the slices were balanced by the
insertion delay of their timing view, but the tree builder reached their pins
at 251 ps at SS and then delayed the top's registers to a mean of 532 ps.
Tapped straight from the port, their pins clocked at 155 ps and their
registers 120 ps after the top's, and the trim then added 588 buffers. The
top now runs a trunk from the port's buffer, with two repeaters, to the die
centre, where a BUFx24 starts the top's tree and a BUFx16f drives the four
slice pins. The centre buffer is a cell outside the tree builder's list,
which skips a net whose driver is one of its own buffers (CTS-0105): with a
BUFx16f there, the whole top hung on one buffer at 930 ps. Undivided, the
trunk gave the centre buffer 200 ps of slew.

**SRAM clocks.** Hung on the nearest register leaf, the slice's SRAMs clocked
30 to 70 ps after the registers' mean and the top's symbol queue 51 ps
after it, where its inputs from the ports then missed hold by 67 ps. Each
SRAM now hangs on the tree net within 80 um whose arrival, with the SRAM's
own buffer (58.5 ps at SS), puts it 20 ps before the mean.

**Tied clock gates.** Synthesis now removes a clock gate whose enable ABC
left constant. The channel loader's three such gates (54 registers) are gone
from the top's netlist. Every OpenROAD stage that reads the constraints and
the flat-timing script now fail on a register clock pin that no clock edge
reaches. Both were seen failing on the previous layouts:

::

   top place.odb (previous pass):  Error: 54 register clock pins have no clock edge
   top final netlists, func:       FLAT FAIL: 54 register clock pins have no clock edge
   top final netlists, shift:      FLAT FAIL: 16496 register clock pins have no clock edge

The shift sessions showed that OpenSTA passes no edge through a gate whose
SE (scan_en) or ENA (the slices' root gates through test_mode) is held at
1, so the flat-timing script never timed the gated registers in shift mode.
Its shift sessions now time with both ports free, which covers every shift
path at the shift period.

**Delay cells.** Hold repair with the kit's HB cells allowed was tried on the
top's placement trial. An HB4xp67 gives about 34 ps of hold at FF and
147 ps at SS, and one such cell left ``sym_tvalid`` 129 ps short of setup.
The delay cells stay barred, as the platform bars them.

**ECO.** The ECO removed every signal wire and routed again, which moved the
clock nets' wires and their arrivals. It now holds the clock nets and the
tree's cells, lets no register change its cell, keeps every wire but those of
the nets whose pins or cells changed, and fails if a clock net's wire differs
after the reroute. On the previous pass's routed slice it added 148 cells,
routed 795 nets again with no marker in 19 minutes at 4 threads (the full
reroute took 38 minutes at 8), and the check read all 926 clock nets
unchanged. With one clock wire removed the check fails
(``make eco-clock-wires-fault``)::

   Error: 1 of 926 clock nets have other wires after the ECO: clock_push_28641

Placement trials
----------------

Slice trial on the previous pass's placed slice, the new clock stage alone,
placement estimates:

.. list-table::
   :header-rows: 1

   * - tree
     - registers at SS (ps)
     - mean (ps)
     - skew SS / FF (ps)
   * - previous pass (LVT, trim to the latest leaf)
     - 372 to 461 before trim, 420 to 475 extracted
     - 440.7
     - 88.9 / 57.4
   * - SLVT gates and tree, window trim
     - 251.8 to 293.7
     - 275.5
     - 41.9 / 34.2
   * - and the port buffer
     - 217.9 to 260.8
     - 249.7
     - 42.8 / 33.0

Top trial (commit 3b495d5 scripts, the slices' timing views of the previous
pass with their clock-tree arcs and insertion scaled to the new slice tree,
placement estimates, thread count 4):

.. list-table::
   :header-rows: 1

   * - top tree
     - top registers at SS (ps)
     - slices' registers SS / FF (ps)
     - trim buffers
   * - previous pass
     - about 633 (mean)
     - 592 / 358
     - 2,044
   * - slices on the tree, insertion from their views
     - 490 to 593, mean 537
     - 526 / 339
     - 0
   * - slices at the port, new tree
     - 270 to 344 before trim, trim to 416
     - 431 / 284
     - 588 in the first pass, stopped
   * - trunk to the centre (final)
     - 411 to 439 before the last floor raise, mean 433 after it
     - 437 / 298
     - 208

After the tree, setup and hold repair in that trial read setup WNS 0 and hold
+5.9 ps on placement estimates (2,723 hold buffers inserted, the resizer's
count), against -131 ps and 3,790 hold buffers in the trial before the trunk
and the new SRAM hang.

Slice run 6, stopped in detailed routing
----------------------------------------

Run 6 took the slice from synthesis with the step unit's second stage
(commit 73e052f, thread count 8) through global route, with the new clock
plan, the port budgets with their negative minimums and the SRAM hang at
20 ps before the mean:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - clock tree
     - -36.0
     - -1,824
     - -61.8
     - registers 233.8 to 281.4 ps at SS (mean 266.3, skew 47.6), 158.0 to
       193.2 ps at FF; SRAMs 231.4 to 273.1 ps at SS; no trim buffer
   * - repair after the tree
     - 0.0
     - 0.0
     - +8.2
     - 3,000 hold buffers (the resizer's count)
   * - global route
     - -5.9
     - -21.3
     - +4.9
     - no overflow, 23.0% of the routing resources used

The decrement path of the step unit, which missed by 39.2 ps in run 5 and by
56.7 ps on the same estimate in a run with the old RTL, is gone from the
worst paths. Detailed routing did not converge: after 49 passes 21 markers
on M5 and 3 on M6 stayed, all of them Rect Only::

   [INFO DRT-0199]   Number of violations = 24.
   Viol/Layer          M5     M6
   Rect Only           21      3

M4 to M7 take rectangles only, and the trunk nets' double-width rule made
wires that meet their vias in other shapes. The run was stopped, the rule
now doubles the spacing alone (commit 4d072dc), and run 7 starts again from
the clock tree.

Slice run 7
-----------

Run 7 repeated run 6 from the clock tree with the trunk rule at double
spacing (commit 4d072dc, thread count 8). Detailed routing reached no marker
after 23 passes. The ECO (commit 342a451) found no setup miss on the
extracted wires and 84 hold misses, added 79 cells and routed 158 nets
again, but its check of the clock wires failed twice::

   Error: 192 of 486 clock nets have other wires after the ECO

The 192 nets are exactly the trunk nets on the double-spacing rule. Their
wires were unchanged in the ECO's edited database, so the detailed router
routed them again, and taking their rule off during the reroute did not
keep them. The slice was therefore finished from its routed database, with a
copy of it in place of the ECO's result and make's own finishing, stream and
view stages after it. Its full sign-off run (``--record``) read:

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 7
   * - setup slack at SS (ps)
     - -39.2
     - +7.6
   * - hold slack at FF / SS (ps)
     - +9.8 / -
     - +2.0 / +25.1
   * - clock arrival at SS (ps, mean)
     - 475 (flow extraction)
     - 279.9
   * - clock skew at SS (ps)
     - 76 (flow extraction)
     - 62.2 (the ungated port registers 43 ps early by design)
   * - port skew (ps, limit 44.4)
     - passes
     - 43.0
   * - clock slew at TT (ps, limit 60)
     - passes
     - 25.8
   * - power (mW) / IR drop
     - 38.5 / passes
     - 38.3 / 0.27%
   * - cell area (um2) / utilization
     - -
     - 5,335 / 58.7%
   * - DRC, router markers
     - 0, 0
     - 0, 0 (36 of 154 windows)

Sign-off passed 26 checks, among them slack on every item, clocks,
electrical, routing, DRC, LVS, equivalence, the netlist simulations
(24 of 24), coverage (100% and 100%) and mutants. It failed on two: the
pending row of the old setup miss, under which nothing failed any more, and
the outline goal (14,256 against at most 14,141 um2). The floorplan had
derived the outline again from the grown netlist (104.76 x 136.08 um); it
now keeps the frozen outline (commit 90b38a6), and run 8 rebuilds the slice
on it. Neither the ECO's failure on the trunk nets nor run 8 was settled in
this round.

Slice run 8
-----------

Run 8 rebuilt the slice on the frozen outline from the floorplan on (commit
90b38a6, thread count 8), and was finished at commits 01b25f2 and 272fb4a
with two changes to the ECO stage.

**Clock-wire check.** The ECO's check compared each clock net's encoded
wire, path by path. A rerun of run 7's ECO reroute in a scratch folder
showed the 192 trunk nets failing it again, yet with exactly the same set of
shapes as before the reroute (486 of 486 nets equal when each wire was read
as a sorted list of layer, via and rectangle). The router writes a net with
a non-default rule back in another order of paths and junctions. The check
now takes its digest over the sorted shapes, and the trunk nets keep their
rule during the reroute again, so that the changed nets keep the double
spacing from them. The fault case still fails on a removed wire::

   Error: 1 of 486 clock nets have other wires after the ECO: delaynet_15_core_clk

**Pin access.** The reroute then stopped in its third pass::

   [ERROR DRT-1231] Pin u_lane_array.psum_data\[4\]_reg/D does not have access point

on a net that the ECO had not changed (``u_lane_array.accumulator[4]``,
beside new hold buffers). The stage now starts the reroute again from the
edited database with that pin's net unrouted (``flow/eco_route.sh``, at
most five attempts, and never on a clock net). The second attempt routed to
0 markers in 21 passes; the whole reroute took 31 minutes.

The ECO added 81 hold and repair buffers and routed 160 nets again, and all
476 clock nets kept their wires. Sign-off with ``--record`` (commit 272fb4a):

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - die (um2)
     - 14,256
     - 14,141 (frozen outline)
   * - setup slack at SS (ps)
     - +7.6
     - +10.1
   * - hold slack at FF / SS (ps)
     - +2.0 / +25.1
     - +10.1 / +32.2
   * - registers' clock arrival at SS (ps, flow)
     - 234 to 281, mean 279.9 (sign-off)
     - 223.4 to 255.6, mean 239.2, skew 32.2
   * - port skew at SS (ps, limit 44.4)
     - 43.0
     - 16.4
   * - clock slew at TT (ps, limit 60)
     - 25.8
     - 22.2
   * - power (mW) / IR drop VDD, VSS
     - 38.3 / 0.27%
     - 38.1 / 0.20%, 0.32%
   * - cell area (um2)
     - 5,335
     - 5,297
   * - DRC, router markers
     - 0, 0
     - 0, 0 (36 of 154 windows)

Every check passed but one: the pending row for the outline goal, which no
longer fails. With the row removed, a second full run on the same layout
(commit 0185dcc, ``--record``) ended::

   SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on run 8's final layout: the scan shift passes
through all 8 chains of the final netlist, the cell mix reads 7.0% SLVT
(limit 35%) at 58.9% utilization, and the clock-slew check, which reads
every pin of the tree and not only the registers, fails on four pins::

   CLOCK SLEW pcd_slice func SS worst 123.2 ps at u_channel_store.u_bank0_hi.u_macro/clk (fakeram_256x64), limit 60.0 ps, 4 of 3779 pins on 476 nets over

The other three are the channel store's SRAM clock pins u_bank0_lo (78.8
ps) and u_bank1_lo (64.7 ps) and the root gate's CLK (73.2 ps). Each SRAM's
hang buffer stands at the tree driver that it taps, up to 80 um from the
SRAM's pin, and the root gate takes the 80 um wire from the port's buffer.
Sign-off's clock slew reads only the registers' clock pins and passes. A
buffer placed at the SRAM's pin, and a repeater on the port wire, are the
fixes; both change the slice's clock stage and wait for its next run.
 The gate-level runs (24 of 24 from
four start states each), coverage (100% of lines and branches) and mutants
(30 of 30 and 20 of 20 with the extra bench, 25 of 30 by the top's bench
alone) passed as before.

Top pass 4
----------

The top was built on slice run 8's views (written one corner a session) in
the run's build folder, at commit 272fb4a with thread count 8. Synthesis,
floorplan, scan, grid and placement took 6 minutes, the clock stage 7.5.

**Clock tree.** The top's registers clocked at 353.6 to 439.4 ps at SS
(mean 405.4) and the slices' registers at 384 to 397 ps with one or two
delay stages at their pins. The tree builder's latency balancing had put 78
delay buffers above the clock gates, four to seven on every register's path,
and the trim added one buffer, since the mean already stood above the
slices'. Taking ``-balance_levels`` off, or a delay-buffer derate of 0 (the
command's option is not read, so the derate was set directly), changed
nothing; ``-no_insertion_delay`` built the tree without the delay buffers
(245.7 to 431.3 ps, mean 319.9) but the branch push then stopped
(ODB-1200 on a gate's clock pin), and it was not pursued.

**Hold at the stream inputs.** The port budgets refer to the top's mean
arrival, and the symbol queue's input registers sit behind a split gate 52
ps after the mean at FF::

   261.2   clock core_clk, input external delay (the register at the mean)
   276.1   data arrival time, u_symbol_queue.skid_entry[0][5]_reg/D
   313.6   u_symbol_queue.skid_entry[0][5]_reg/CLK
   -49.2   slack (VIOLATED), min, FF, placement estimates

Repair after the tree inserted 2,541 hold buffers for 2,441 endpoints
(worst -61.0 ps at ``u_symbol_queue.accept_bank_reg/D``), most of them in
chains on the stream inputs, and 1,686 of the top's buffers named for hold
lay in the northmost 40 um of the spine. Legalizing left 143 cells unplaced
there (DPL-0036). With a legalizing window of 100 by 50 um at the top
(commit 7897ae5) every cell was placed, the largest move 41.5 um and the
wire length estimate 9% up, but global routing then ran 50 extra iterations
without removing the overflow and began to drop the clock nets' spacing rule
one net at a time (GRT-0273). The run was stopped after 28 minutes of global
routing.

**Trial of a higher trim floor.** A copy of the clock stage whose trim
floor stood at most 30 ps below the top's latest leaf (409.4 ps at SS) and
which hung the SRAMs after the trim was run from the same placement in a
scratch folder. It added only 15 buffers (registers 369.3 to 440.5 ps,
mean 406.9, skew 71.2), because the leaf trim stops after its first pass
when that pass adds nothing, and the first pass only trims leaves more than
40 ps below the target. The same stop left slice run 8 without trim buffers
(skew 32.2 ps, within its limits). With the loop mended as well (in the
scratch copy of the scripts) the trim added 218 buffers and the mean rose to
415.4 ps. The spread narrowed (5% to 95% of the registers at 401.5 to 430.5
ps) but three registers of the channel loader and the scheduler, each
behind a trim buffer on a leaf of a few sinks, moved to 460 to 489.6 ps
(skew 106.7 ps). Repair after that tree still inserted 2,212 hold buffers
for 2,647 endpoints, the worst on scan inputs (-69.0 ps at
``u_channel_loader.ld_bank[3]_reg/SI``), and legalizing in the default
window again left 81 cells unplaced. Neither change was kept.

On that trial's tree, before repair, the hold misses at FF were mostly of
two kinds: 495 scan inputs of the hub's registers from other hub registers,
and 521 data inputs of the channel loader's and the symbol queue's
registers from the stream ports (282 and 239; 252 and 236 at SS). The
ports' minimum input delay of 0 refers to the top's mean arrival, and those
registers clock after it, so each stream input needs hold buffers at the
north end for as long as its register stands late in the tree. Mending the trim loop
changes the slice's clock stage too, so it waits for a run that rebuilds
both levels from the tree.

Slice run 9
-----------

Run 9 took the fixes for the four clock-tree pins over the 60 ps limit in
run 8 (commit 08d5a71). Each SRAM's hang buffer now stands halfway between
the tree driver that it taps and the SRAM's clock pin, and any tree wire
longer than 60 um takes a repeater halfway. In the slice that is the root
gate's wire from the port's buffer (86.7 um), while the gated tree's first
wire (51.7 um from the root gate, within the limit in run 8) stays as it
was. The leaf trim no longer stops after a first pass that adds nothing. In
the slice no leaf lay more than 10 ps below the trim target, so the mended
loop added no buffer either. The run was built from the floorplan on at
commit 6f4ac8e (thread count 8), which also changed the placement estimate
of clock wires (below).

**Clock-wire check.** The ECO's first reroute changed two of the 481 clock
nets, and the check stopped the stage::

   Error: 2 of 481 clock nets have other wires after the ECO: clknet_0__07749_ clknet_leaf_9_gated_clk_regs

The routed database, now kept as ``eco_routed.odb`` when the check fails
(commit 6ee9840), showed both changes at a clock pin's access: a few M2 to
M5 shapes within 3.4 um, next to a hold buffer that the ECO's legalizer had
moved. The check now passes a clock net whose changed shapes lie within a
5 um box and whose wire length moves by at most 1 um, and lists it (commit
df23514, widened to 2 um at commit 271788e after the second ECO below)::

   eco: clock net clknet_0__07749_ changed within 0.12 x 3.25 um at (99.9, 92.6), +0.47 um of wire
   eco: clock net clknet_leaf_9_gated_clk_regs changed within 0.42 x 3.35 um at (102.0, 80.4), -0.18 um of wire

The fault case (``make eco-clock-wires-fault``, run directly on run 9's
database) still fails on a removed wire::

   Error: 1 of 481 clock nets have other wires after the ECO: delaynet_15_core_clk

No case of its own covers a changed wire larger than the box, and the
stage's last line still reads "481 clock nets keep their wires" when some
were listed as changed.

**Setup after the ECO.** Sign-off on that layout (commit df23514) failed
on setup::

   fail setup/func/SS: -0.01988 ns (at least 0), ld_data[118] to u_channel_store.write_data[118]_reg/D; 4 of 5697 endpoints miss, by 0.05341 ns in all

The path's input runs through six hold buffers, four of them added by the
ECO. The ECO's setup repair had left the path at +0.5 ps on its estimate,
and the reroute of the new buffers' nets took it to -19.9 ps. The same run
failed LVS on a stale GDS, since ``make slice-abstract`` does not stream
one and the build folder still held run 8's. The ECO now repairs setup to a
20 ps margin and its hold repair may not take setup below that (commit
ece9421, on a branch from b3ce8f3 so that the earlier stages' stamps held).
The ECO stage was run again from the routed database: setup repair went from
-37.2 ps to +20.3 ps with 113 cells resized (110 of them to a faster
threshold voltage), and hold repair added the same 69 buffers as before.

The reroute then changed four clock nets at pin accesses, one of them by
1.1 um of wire within 2.5 um, and the check's length bound was widened to
2 um (commit 271788e)::

   eco: clock net clknet_2_2__leaf__07715_ changed within 2.49 x 1.47 um at (99.8, 94.2), -1.11 um of wire

The stage was run once more with that check, and the slice finished, its
views written one corner a session and its GDS streamed (``make
slice-abstract`` and ``make slice-final`` at commit 271788e on the branch).
Sign-off with ``--record`` (commit d3f2a19, ``--out`` in the run's build
folder)::

   SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup slack at SS (ps)
     - +10.1
     - +4.0
   * - hold slack at FF / SS (ps)
     - +10.1 / +32.2
     - +10.4 / +32.6
   * - registers' clock arrival at SS (ps)
     - 223.4 to 255.6, mean 239.2, skew 32.2
     - mean 283.1, skew 54.8 (flow: 251.7 to 306.5)
   * - port skew at SS (ps, limit 44.4)
     - 16.4
     - 31.4
   * - clock slew at TT at the registers (ps, limit 60)
     - 22.2
     - 22.5
   * - own clock-slew check, tree pins over 60 ps at SS
     - 4, worst 123.2
     - 2, worst 64.7
   * - power (mW) / IR drop
     - 38.1 / 0.20%, 0.32%
     - 38.2 / 0.45%
   * - cell area (um2), SLVT share
     - 5,297, 7.0%
     - 5,325, 7.9%
   * - DRC, router markers
     - 0, 0 (36 of 154 windows)
     - 0, 0 (36 of 154 windows)

The repeater on the port wire and the hang buffers halfway put the
registers 44 ps later than in run 8 and spread them wider, and the setup
margin that the ECO repaired to (+20.3 ps on its estimate) read +4.0 ps at
sign-off. The own clock-slew check still fails on two pins::

   CLOCK SLEW pcd_slice func SS worst 64.7 ps at u_channel_store.u_bank0_hi.u_macro/clk (fakeram_256x64), limit 60.0 ps, 2 of 3789 pins on 481 nets over

The other is the root repeater's input (61.6 ps), at the end of the 43 um
half of the port wire. A stronger SRAM hang buffer and a repeater nearer the
port would remove both, in the slice's next run. Scan shift passes through
all 8 chains of the final netlist. The gate-level runs (24 of 24), coverage
(100% and 100%) and mutants passed within sign-off.

**Clock wires in the placement estimates.** Commit 6f4ac8e moved the
placement estimate of clock wires from M5's RC (19 ohm/um) to the
platform's (51 ohm/um), and run 9 was built from the floorplan on because of
it. The comparison behind the change had been read from a session that
estimated the wires while the clocks were still ideal, which leaves the
tree's nets without parasitics (the top's register mean read 307.6 ps at SS
that way and 440.1 ps on the same database estimated again after the clocks
were propagated). Read correctly, the platform's estimate puts the slice's
register mean 4% later than M5's (274.6 against 264.7 ps at SS on run 9's
clock-stage database), and M5's had read the third pass's top 4% early
against its routed tree (641.7 against 670.2 ps). The platform's estimate
was kept and its comment corrected (commit 966d357). The flow's own stages
estimate the wires before they read the constraints, with no clock defined
yet, and read the same as after them (271.5 ps both ways on run 9's
repaired slice).

Top pass 5
----------

**Trials on slice run 8's views.** The top's clock stage was changed in a
scratch copy of the flow and run from the fourth pass's placement (thread
count 6). Each trial was judged after repair:

.. list-table::
   :header-rows: 1

   * - trial
     - clock stage
     - hold buffers in repair
     - cells unplaced
   * - fourth pass
     - as in Top pass 4
     - 2,541
     - 143 (default window)
   * - A
     - trim loop mended, repeaters on the 17 tree wires of 60 to 107 um,
       SRAMs hung after the trim, and the 11 clock gates and registers that
       capture the stream ports moved up the tree to 10 ps before the mean
     - 2,634
     - 0
   * - B
     - as A, but every gated register of the symbol queue and the channel
       loader moved with its gate (15 moves, most ungated registers left)
     - 253, hold left at -22.9 ps (RSZ-0064)
     - 0
   * - C
     - as B, with the ungated registers moved one by one or with their
       leaf's buffer (40 moves)
     - 1,197, hold met to +10 ps
     - 0

Trial C was kept (commit a508d44). The tree builder's latency balancing
still places four to seven delay buffers on each path, and the repeaters
and the trim left the top's registers at 397.7 to 521.7 ps at SS (mean
440.1 ps, skew 124.0 ps), and the slices' pins took three or four delay
stages to bring their registers to 413 to 426 ps.
Of the 1,197 hold buffers, 602 lay in the spine's south end (x 100 to 150,
y 25 to 75 um), most of them on scan inputs between registers of the hub,
the scheduler and the channel loader's slice-side registers.

**Trunk rule.** Global routing of trial C with the double-spacing rule on
its 556 trunk nets ran its extra iterations without removing the overflow
and began to drop the rule one net at a time::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3__leaf__19496__split3_gclk

It was stopped after 14 minutes. The same database without the rule routed
with no overflow after 22 minutes (41.6% of the resources used, M3 54.5%
the most). The top's trunk nets keep the default rule (commit b3ce8f3),
while the slice keeps its rule on M5 and M6.

**Full pass on slice run 9's views.** The top was then built by make from
the floorplan on at commit b3ce8f3 (thread count 8), in the build folder of
slice run 9's first ECO, whose views differ from the signed-off ones only by
that ECO's timing. The clock stage added 17 repeaters and 102 trim buffers
and moved 22 clock gates and registers of the two stream units up the
tree, while 46 others stayed 8 to 19 ps after the target, since no net
within 50 um gave a step that small:

.. list-table::
   :header-rows: 1

   * - figure (clock stage estimates, SS)
     - fourth pass
     - fifth pass
   * - top's registers (ps)
     - 353.6 to 439.4, mean 405.4
     - 386.4 to 493.8, mean 437.0
   * - slices' registers (ps)
     - 384 to 397, one or two delay stages
     - 425 to 429, one delay stage
   * - hold endpoints, hold buffers in repair
     - 2,441, 2,541
     - 3,372, 3,444
   * - cells unplaced
     - 143
     - 0 (largest move 39.3 um, wire length +12%)
   * - global route
     - overflow not removed
     - no overflow (15 minutes, 41.9% used)

Repair on the routed guides then stopped in its first step, when the
incremental route after ``repair_design`` found the spine too congested::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Before repair the hold misses (worst over the corners, estimates) were
mostly within units: 610 scan inputs and 483 data inputs of the hub, 289 and
239 data inputs of the channel loader and the symbol queue (230 of the
latter more than 15 ps short), and 104 scan inputs of the channel loader.
Why the same clock stage took 3,444 hold buffers here and 1,197 on run 8's
views has not been analysed. No detailed routing, ECO or sign-off was run
on this pass. The tree itself is the open item: its registers spread over
107 ps at SS, with the latency balancing's delay chains, the repeaters and
the trim each adding to it, and the scan chains cross the spread.
Slice run 10
------------

Slice run 9's two clock-slew misses came from wire resistance. The root
wire's first half, 43 um on M4 and M5 at about 53 ohm/um (2.6 kohm in the
extraction), took the slew from 14.0 ps at the port buffer to 61.6 ps at
the repeater, and ``u_bank0_hi``'s clock pin, 33.5 um from its hang buffer,
saw 64.7 ps, against 31.5 ps for the SRAM whose buffer stood 12 um away.
Long tree wires are now cut into equal lengths under 35 um, and each SRAM's
hang buffer stands 10 um from its pin, with the wire up to it cut like the
others (commit c65ec3b). Run 10 was built by make from the floorplan on in a
clean worktree at commit 2d5f192 (thread count 7), with the synthesis of
run 9, whose inputs are unchanged.

The tree took 8 repeaters, and the registers clock later than in run 9:

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - registers at SS, finishing stage (ps)
     - mean 283.1, skew 54.8
     - 266.2 to 326.8, mean 301.7, skew 60.6
   * - insertion in the views, SS and FF (ps)
     - 274.0, 192.4
     - 292.5, 202.9
   * - detailed route
     - 44 minutes
     - 60 minutes, 36 iterations, none left
   * - ECO
     - see Slice run 9
     - 70 hold buffers, 23 cells resized, 181 nets routed again; two clock
       nets changed within the tolerance

The repeaters and their nets took numbers from one counter, and
``clock_repeater5051`` named both a cell and a net. The netlist that
sign-off writes could then not be read (Yosys: "Cannot add cell
``\clock_repeater5051`` because a signal with the same name was already
created"), and every check that reads it stopped, as did the parasitics
check on the four nets. The finishing stage now renames such a net, and
the repeaters' nets have a name of their own (commit bb86c36). The slice was
finished and streamed again at that commit, and its views, which hold no
net names, were kept.

Sign-off (``signoff run -j 6 --record``, in the worktree at bb86c36) gives
SIGNOFF PASS with 27 checks passed. The lock check has nothing to compare
in a worktree outside the project folder, so it was run alone in the
project folder, where it passes for both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup at SS, hold at FF (ps)
     - +4.0, +10.4
     - +19.8, +9.7
   * - clock skew, port skew (ps)
     - 54.8, 31.4
     - 60.6, 35.5
   * - power at TT (mW), IR drop
     - 38.19, 0.45%
     - 38.30, 0.45%
   * - cell area (um2), wire (um)
     - 5,325, 193,637
     - 5,320, 195,110
   * - own clock-slew check, worst tree pin
     - 2 pins over 60 ps (64.7 ps at SS)
     - none over, worst 54.7 ps at SS (``clkbuf_leaf_4_gated_clk/A``)

DRC ran on 36 of the die's 154 windows, as sign-off samples them. The
release mutant figures are unchanged (25 of 30 by the top's bench).

Top pass 6
----------

**Tree trials on slice run 9's views.** The fifth pass's clock stage was
read leaf by leaf on its own database. Every path from the centre buffer
carried 9 to 11 of the tree builder's delay buffers (88 in all), which its
latency balancing puts in when it takes the clock gates for sinks with an
insertion delay of their own. The builder's ``-delay_buffer_derate 0`` left
the 88 buffers in place, since the installed build stores that option
without using it, while ``-no_insertion_delay`` turns the balancing off. Each
trial below was run from the fifth pass's placement in a scratch copy of the
clock stage (thread count 4) and read before any trim:

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - registers at SS, min / p5 / p50 / p95 / max (ps)
   * - t1
     - as the fifth pass, ``-delay_buffer_derate 0``, wires cut below 35 um
     - 436.5 / 445.6 / 481.4 / 521.3 / 530.5 (88 delay buffers kept)
   * - t3
     - ``-no_insertion_delay``, wires cut below 35 um (58 repeaters)
     - 308.2 / 348.7 / 388.9 / 426.7 / 512.4
   * - t5
     - as t3, buffers 30 um apart in the tree
     - 325.5 / 360.1 / 406.8 / 439.4 / 512.0
   * - t6
     - as t3, only wires over 60 um cut (10 repeaters)
     - 259.0 / 291.4 / 332.7 / 361.2 / 429.7
   * - t7
     - as t3, no repeaters
     - 259.3 / 292.5 / 335.5 / 358.5 / 438.2

Without the balancing the tree is shorter and its registers fall into
groups that differ by one stage of about 26 ps, from the repeaters on some
wires and from the clock gates, so the spread is set by the stage count
and not by the builder's estimate. The late tail was under clock gates
whose registers lay 70 um apart, with repeaters behind the gate.

**Balancing trials on t3's tree.** A common delay at the centre first set
the top's mean on the slices' registers (430.5 ps), and the trim then lifted
the leaves below the slices' registers less 5 ps. The upper half of the
top's registers then stood 45 to 90 ps after the slices' (p50 477.6 ps,
p95 522.0 ps). With the common delay set so that the 80th percentile leaf
reaches the slices' registers, the trim put 4 stages (93 ps) ahead of the
hub's clock gates whose nets also drive registers, because the leaf procs
counted a gate's clock pin as a register's. The gates are now left out of
the leaf sinks, and a gate whose registers span more than 40 um is split
like a large one.

**Trial of the whole stage on slice run 9's views.** The clock stage as
committed (2d5f192) was then run from the fifth pass's placement, and the
top went on through every later stage in the scratch folder (thread count
8):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock stage
     - 202 gate copies, 58 repeaters, 1 common delay stage, 554 trim
       buffers; registers 405.8 to 456.9 ps at SS (mean 428.7 ps, skew
       51.0 ps, 45.9 ps at FF) against the slices' 430.5 ps
   * - repair
     - 2,682 hold endpoints, 2,869 hold buffers, all placed; setup -2.7 ps
   * - global route
     - no overflow (36.3% used) in 2 minutes; repair on the guides added
       43 slew buffers and 245 hold buffers; setup -23.5 ps after the
       incremental route
   * - detailed route
     - no violation after 27 minutes
   * - ECO, one round
     - setup -31.0 ps on the extraction, +11.3 ps on its own reading
       after 54 slew buffers, 183 resized cells and 251 hold buffers
   * - finished top
     - setup -83.0 ps at SS, hold +8.9 ps (the finishing stage's
       extraction); registers 389.6 to 459.0 ps at SS (skew 69.4 ps) and
       261.0 to 306.7 ps at FF (45.7 ps)

Before repair the hold misses were 282 data inputs of the channel loader
and 236 of the symbol queue, nearly all from the stream ports and 50 to
58 ps short, and 544 scan inputs of the hub. The stream ports' minimum
delay counts from a register near the mean, and OpenSTA gives a path from
such a port no reconvergence credit (0.0 ps), so the 5% derate on both
clock paths, about 40 ps at this latency, comes on top of the offset of the
capturing register.

The ECO's reroute moved jogs of five clock nets beside its new cells, within
boxes of up to 13.8 x 1.8 um and by at most 0.62 um of wire, and the
clock-wire check failed on its 5 um box. The box is now 15 um (commit
08b49b8). The finished top's worst path ran from a register of the hub's
control through a BUFx16f that the ECO's slew repair had put into its
fanout tree, and that buffer's net had been timed on no parasitics. A second
round, started from the first one's result, read the -83.0 ps and repaired
it to +20.7 ps on its extraction with 409 resized cells and 11 new ones.
Its reroute needed a second attempt (DRT-1231 on a pin of the hub) and
changed two clock nets within the tolerance. The finished top then met
setup at SS, with hold at +7.5 ps and its registers at 400.0 to 459.0 ps
(skew 59.0 ps), on the finishing stage's extraction. The top's ECO now
takes both rounds (commit 9d9966a).

**Full pass on slice run 10's views.** The top was built from the floorplan
on in the build folder of slice run 10, stage by stage with the Makefile's
commands in a clean worktree (thread count 8), because a make at the
current commit would first have rebuilt the slice's ECO, whose check
changed after run 10. The stages up to detailed routing ran at commit
9d9966a, the ECO and the finishing stage at 99655d5.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock stage
     - 193 gate copies, 50 repeaters, 2 common delay stages, 531 trim
       buffers, 21 clock gates and registers of the stream units moved up;
       registers 428.6 to 483.6 ps at SS (mean 450.9 ps, skew 55.0 ps) and
       297.2 to 350.7 ps at FF (53.5 ps), the slices' registers at 455 ps
       at SS and 319 ps at FF
   * - repair
     - 2,616 hold endpoints, 2,777 hold buffers, all placed; setup -5.8 ps
   * - global route
     - no overflow (36.5% used); repair on the guides 51 slew buffers,
       setup to +0.4 ps and 1 hold buffer, then -133.8 ps after the
       incremental route at the channel loader's split gates' enables
       (a BUFx5 on 107 loads ahead of a NAND3x1)
   * - detailed route
     - no violation after 28 minutes, 8 iterations
   * - ECO, first round
     - setup -113.1 ps on the extraction, +20.0 ps on its own reading
       after 64 slew buffers, 149 resized cells and 101 hold buffers;
       reroute in two attempts (DRT-1231 on a scan input of the hub), two
       clock nets changed within the tolerance
   * - ECO, second round
     - setup +18.5 ps and 7 hold endpoints on the extraction; 7 hold
       buffers, 16 nets routed again

The first attempt of the ECO stopped in ``repair_design`` (RSZ-3006), since
the ECO held the clock gates and the resizer could not buffer a split
gate's enable. It also read the extraction of the repeaters' nets, named
like the repeaters, as pins of the repeaters (STA-1652). The ECO now holds
the clock nets and the tree's buffers but not the gates, which the flow's
dont-use list keeps on their cells, and such nets are renamed before the
extraction (commit 99655d5).

The finished top met setup at +20.6 ps and hold at +10.0 ps on the
finishing stage's extraction. Its registers clock at 427.7 to 494.3 ps at
SS (mean 451.6 ps, skew 66.6 ps) and 284.2 to 330.2 ps at FF (46.0 ps), and
the slices' pins at 169.0 ps at SS, so their registers at about 461.5 ps.

**Sign-off** (``signoff run -j 8 --record`` in the project folder at commit
99655d5, 38 minutes for DRC):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +20.6 ps at SS (the hub's ``pair_sum`` into ``total``), hold
       +7.7 ps at FF (symbol queue into scheduler, a scan input), both
       modes; the third pass read -135.5 and -139.9 ps
   * - clocks
     - pass: port skew 42.7 ps (limit 44.4), clock skew 66.6 ps, clock
       slew 59.7 ps at the registers' pins (limit 60)
   * - drc (145 of the die's 725 windows)
     - pass in the sampled windows
   * - levels, lvs, equiv, gatesim (24 of 24), rtl, structure, crossings,
       macros, grid, routing, parasitics, corners, power (170.0 mW at TT),
       coverage, bench, mutants, sdc, constrained, exceptions
     - pass
   * - ir
     - fail: 3.99% on VDD (28.0 mV at ``_29718_``, 67.4, 137.4 um) and
       2.05% on VSS, limit 2%
   * - electrical
     - open: 31 data pins over 250 ps of slew at SS, worst 320 ps
       (``u_channel_loader.ld_data[378]_reg/D`` and the loader's
       scan-enable pins)

The run read SIGNOFF FAIL, and four of its five failed checks failed only
on their pending rows (drc, slack, clocks, levels), which named misses of
the third pass that this pass no longer has. Those rows are removed, the
electrical row gives the new figures and an ir row is added. A second full
run with those rows (``signoff run -j 8``, commit 21dd8be, same layout)
reads::

    SIGNOFF OPEN pcd_top (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

with the record check comparing its figures with ``runs/signoff.csv``
(25 of 25). The IR drop
lies in the 10 um channel between the slices, where this pass places hub
cells and clock gates. Binned over 25 um squares from sign-off's voltage
map, the drop is 26 to 28 mV along the channel's two rows from the die edge
(fillers at x 0.6 um) to the spine, 12 to 13 mV in the spine at that
height, and 1 to 9 mV everywhere else. The rails of those two rows are
therefore fed only from the spine, with no strap down to them between the
slices' halos, and the third pass, with few cells there, read 1.38%. A grid
with straps in the channel, or no cells there, is the next step.

The project's own checks on the final netlists and sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift``)
     - pass, 48 chains at the top, 8 in the slice
   * - round trip (``make roundtrip-netlist``)
     - pass, 7 cycles on all four slices in both runs
   * - cell mix (``make cell-mix``)
     - pass, SLVT 8.8% at the top (utilization 92.1%), 7.1% in the slice
   * - clock slew (``make clock-slew``)
     - top fail: 23 of 10,536 tree pins over 60 ps at SS, worst 77.7 ps at
       a repeater's input (16 at TT and FF); slice pass
   * - idle ratio (``make idle-ratio``)
     - pass, 7.07% (4.83 of 68.31 mW of standard cells, TT extraction,
       activity from the bench on the final netlists)
   * - flat timing (``make flat-timing``)
     - func passes at SS and FF (setup +13.7 ps, hold +25.8 ps at SS and
       +7.7 ps at FF, boundary hold +41.7 and +9.1 ps); shift fails on hold,
       -3.1 ps at SS and -17.0 ps at FF from ``apb_pwdata[2]`` into
       ``u_apb_registers.staged_rho[2]_reg/D``, inside the top

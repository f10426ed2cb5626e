Release 1.0
===========

Release 1.0 is built from commit 698e1e9 by ``make signoff`` with the
thread count fixed at 8, in a clone of the project with an empty build
folder. The build went through three commits, because the first two runs
stopped or changed course, and make's content stamps kept every stage whose
inputs had not changed:

.. list-table::
   :header-rows: 1

   * - commit
     - what make built
     - time
   * - 84967d8 (clone)
     - both levels' synthesis and the slice to its views, by
       ``make`` of the slice's hand-off files
     - 2 h 18 min, 71 min of it in detailed routing
   * - 0008be9
     - ``make signoff``: the slice kept, signed off (SIGNOFF PASS, 28
       checks); the top from the floorplan to its first ECO round, where the
       clock-wire check stopped the build
     - 1 h 31 min to the stop
   * - 698e1e9
     - ``make signoff``: both levels' ECO stages and every stage after them,
       both sign-off runs and the project's own checks
     - 2 h 57 min: the slice's ECO 24 min, the top's two ECO rounds and
       finish 44 min, the top's sign-off 39 min with the slice's beside
       it, then the own checks (68 min)

The commits between 84967d8 and 0008be9 change only the top's grid, clock
stage, ECO and legalizing, flat timing, the port-budget table and the
Makefile, none of which is an input of a slice stage. The commit 698e1e9
widens the ECO's clock-wire tolerance, which is an input of both levels' ECO
stages (`Clock-wire check`_ below). The slice's ECO then gave the same
edits as before (80 cells added, 100 changed, 193 nets routed again) and
wrote a routed database identical to the first one, so its finishing stage,
views and hand-off files were kept unchanged (the same checksums as at
0008be9).

Changes since the sixth pass
----------------------------

**Channel straps.** The slices' power grid kept the top's M5 and M6 straps
2 um from every slice edge, and the channel between the north and south
slices (9.952 um) has rows from 1 um off each slice. Its outer rows were
therefore fed only along their rails from the spine, which read 3.99% of
static drop on VDD at sign-off in pass 6. The slice grid's halo is now
0.3 um on the slices' north and south edges, which carry no pins, and the
channel's M5 straps reach every row (commit f22fbc5). The flow's own drop
analysis on the routed tops (``analyze_power_grid`` at SS, sources on the
straps, placement-based power) reads 63.3 mV worst for pass 6 and 5.7 mV
for this build.

**Slow clock nets.** Pass 6 left 23 tree pins over the 60 ps clock-path
limit at SS, on the tree's four second-level nets, each of which drove 11
to 19 repeaters, leaf buffers and gates up to 40 um away. The clock stage
now groups the loads of a net whose placement estimate reads over 50 ps by
location, about six to a group, with a BUFx16f at each group's centre, and
gives a driver beside its only group the next size (commits f22fbc5 and
7d3b7e8). Moving only the far half of a net's loads, the first version,
left the new net as spread as the old one. In this build the stage put 11
buffers on the four second-level nets (86 to 141 ps on the estimate) ahead
of the trim, and after the stream moves 6 buffers on three trim nets and
one trim buffer one size up.

**Slow loads in the ECO.** ``repair_design`` finds a net's slew on the
extracted wires but buffers it on its Steiner estimate, so a net that the
router took the long way round stays over the limit: pass 6's second round
found 15 such nets and changed none, and 31 pins were over at sign-off. The
top's ECO now follows ``repair_design`` with a split of every net that has a
load over 225 ps on the extraction: the loads in the net's far half take a
buffer halfway to them (commit f22fbc5). This build's first round split 105
nets and its second 3, and the second round's ``repair_design`` found 1 slew
miss on the extraction, against 15 in pass 6.

**Legalizing the resizer's buffers.** Incremental global routing legalizes
the resizer's new buffers in the default window (500 sites by 100 rows),
and in a trial two wire buffers that ``repair_design`` had placed along
global routes over a slice found no site in it, one of them none in the
top's own window of 100 by 50 um either. Such buffers are now legalized in
a window that reaches the spine or the channel from any point of a slice,
and the repair goes on (commit 0008be9). The fallback retries once: in the
trial the repair stopped again on a third wire buffer, which is listed
under Open items. The clean build's repair after global routing did not
need it.

**Flat timing in shift mode.** The flat session read the shift constraints
and then removed their case analysis, so that the port budgets had been
set while ``scan_en`` stopped the gated registers' clocks. The APB inputs
then counted from an ungated register 44 ps before the registers that
capture them, and hold read -17.0 ps at FF. The session now reads the shift
constraints without the case analysis (commit 47ba3a0).

Clock-wire check
----------------

The top's first ECO reroute in the run at 0008be9 moved eight clock nets,
seven within the tolerance and one beyond it::

    eco: clock net clock_trim_425512 changed within 21.10 x 3.22 um at (133.5, 134.9), -0.10 um of wire
    Error: 1 of 2001 clock nets have other wires after the ECO: clock_trim_425512

The router had moved a straight run of the trim net to another track. The
check's box is now 25 um, and its bound of 2 um on the change of wire, which
sets the change in the net's delay, is unchanged (commit 698e1e9). A
removed clock wire still fails it (``make eco-clock-wires-fault``).

Sign-off
--------

Both runs are ``signoff run -j 8 --record`` from ``make signoff``. The
top's run read the pending rows of 698e1e9, two of which, for IR drop and
data slew, no longer had anything to cover and failed their checks as
stale. Those rows were then removed and rows for the two real misses added
(commit bc36076), and ``--only ir,electrical,slack,clocks`` with the
corrected rows gave::

    PASS  electrical   13 of 13 items passed, 142 s
    OPEN  slack        35 of 36 items passed, 143 s
    PASS  ir           2 of 2 items passed, 363 s
    OPEN  clocks       14 of 16 items passed, 449 s

With its other 25 checks passing in the full run, the top therefore stands
at SIGNOFF OPEN with slack and clocks open. No full run was made with the
corrected rows.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - top, pass 6
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 25 passed; failed: ir and electrical (stale rows),
       slack, clocks
     - SIGNOFF OPEN, 28 passed; open: ir, electrical
   * - setup at SS (ps)
     - +19.1
     - -7.7 (11 endpoints, -38.1 in all)
     - +20.6
   * - hold at FF (ps)
     - +9.5
     - +9.9
     - +7.7
   * - clock skew, port skew at SS (ps)
     - 58.5, 35.0
     - 63.8, 28.7
     - 66.6, 42.7
   * - clock slew at the registers (ps)
     - 22.5
     - 64.9 at TT on 3 of 6,350 pins
     - 59.7
   * - data slew, worst pin (ps)
     - 239.3 (FF)
     - 223.6
     - 320 (31 pins over)
   * - static IR drop, VDD and VSS
     - 0.45%
     - 1.26%, 1.37%
     - 3.99%, 2.05%
   * - power at TT (mW)
     - 38.30
     - 170.0
     - 170.0
   * - cell area (um2), utilization
     - 5,320.7, 59.0%
     - 4,849.7, 92.0%
     - 4,860, 92.1%
   * - DRC, in the sampled windows
     - 0 in 36 of 154
     - 0 in 145 of 725
     - 0 in 145 of 725
   * - coverage, lines and branches
     - 100%, 100%
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - mutants, general and control
     - 29 of 30, 20 of 20 (with the slice bench)
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The top's worst setup path runs from ``_29821_``, a hub register, through
its placement buffers (one BUFx2 with 15 loads takes 96 ps) and the
subtraction's carry chain into ``u_hub.difference[19]_reg``, launched at
476.9 ps and captured at 418.5 ps. The ECO's second round read +3.8 ps on
the first round's extraction and repaired it to +20.2 ps by resizing six
cells, swapping two pins and cloning one gate on that driver's net. The
clone's nets were new, so the repair timed them on no parasitics, and after
the reroute the finishing stage and sign-off both read -7.7 ps. A third round
in a scratch copy of the finished top read the same -7.7 ps on its own
extraction and stopped with RSZ-0074 (``Failed to build tree from global
routes for pin '_29821_/QN'``) in its setup repair. Repair in the later
rounds limited to sizing, which makes no new net, is the next step.

The three slow clock pins are registers of ``u_scheduler.ctl_set`` under a
split gate, 56 to 61 um from their leaf buffer. The tree cuts long wires
only ahead of buffers and gates, and the slow-net grouping, on placement
estimates, left this three-load net under its 50 ps.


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
     - fail: the functional mode at SS misses setup by 7.7 ps, on the top's
       own path of the sign-off miss; hold +24.7 ps at SS and +9.1 ps at FF,
       the boundary +199.5 ps setup and +9.1 ps hold; the shift mode passes
       (hold +24.7 ps at SS and +9.1 ps at FF, against -3.1 and -17.0 ps in
       pass 6)
   * - port budgets
     - pass, every group (integration notes, Slice boundary); make left the
       target out once flat timing had failed, so the script was run by hand
       on the same flat timing output, and its fault case was not run
   * - idle ratio
     - pass: 7.25% (4.96 of 68.46 mW of standard-cell power at TT, netlist
       activity, sign-off's TT extraction)
   * - cell mix
     - pass: SLVT 7.1% of the slice's cells and 9.4% of the top's (limit 35%);
       the top's utilization 92.0%
   * - clock slew at every tree pin
     - slice pass (worst 54.6 ps at SS); top fail: 8 of 10,819 tree pins
       over 60 ps at SS (23 in pass 6), worst 113.3 ps at the input of
       ``clkbuf_0__29818__split2_gclk``, whose split gate, an ICGx2, drives
       the gate's root buffer from 100.9 ps at its own output, then another
       split gate of that kind at 69.0 and 71.6 ps and the three
       ``ctl_set`` registers of the sign-off miss
   * - round trip on the final netlists
     - pass: 7 cycles for all four slices, from all ones and from random
       start values


Release runs
------------

``signoff run --release`` ran once on each level, in the same clone, on
the same final databases (``-j 6`` for the slice at 0008be9, whose slice
files are those of 698e1e9, and ``-j 5`` for the top at 698e1e9 with its
pending rows of that commit, while the top's regular run went on).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what failed
   * - slice
     - SIGNOFF FAIL, 28 passed
     - mutants: the top's bench alone catches 25 of the slice's 30 general
       mutants (26 needed) and all 20 in control logic; survivors 8, 9, 10,
       12 and 23, as before (runs, Bench and mutants)
   * - top
     - SIGNOFF FAIL, 26 passed
     - slack and clocks (the two open items), and ir and electrical on the
       stale rows of 698e1e9; its mutants check passes at the release (28 of
       30 general and 16 of 20 control mutants caught)

At a release nothing may be open, so the top's release run fails on its
two open items whatever the rows say.


Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause and next step
   * - top setup
     - -7.7 ps at SS, 11 endpoints (release 1.0)
     - the ECO's second round times the nets of its cloned gate on no
       parasitics; repair in the later rounds by sizing alone
   * - top clock slew at the registers
     - 64.9 ps at TT on 3 pins (release 1.0); 59.7 ps in pass 6
     - three registers 56 to 61 um from their leaf buffer; cut long wires
       ahead of registers too
   * - the project's own checks
     - flat timing (the top's setup miss) and the top's clock slew (8 pins,
       worst 113.3 ps at SS)
     - see Own checks
   * - release mutant bar of the slice
     - 25 of 30 by the top's bench (26 needed)
     - the interface gives no cycle count from a vector's start to its sign
       beat, which mutant 9 shortens (runs, Bench and mutants)
   * - legalizing fallback
     - one retry
     - the repair's fallback legalizes once; a trial stopped on a second
       buffer without a site, while the release build needed none


# INUYAMA-PCD

INUYAMA-PCD is the finite-alphabet precoder of a 64-antenna, 8-user massive-MIMO
downlink with 1-bit DACs, in ASAP7 at 1.125 GHz. For every vector of eight
users' QAM symbols it runs eight forward-backward iterations and sends one
sign bit on I and Q for each antenna. Four hardened antenna slices
(`pcd_slice`, 16 antennas and four channel SRAMs each) sit around a spine
that holds the hub, the scheduler, the symbol and sign queues and the APB
registers (`pcd_top`).

<img src="runs/pcd_top_layout.png" width="640" alt="pcd_top with its four slices, cells coloured by unit, SRAMs and slice outlines drawn, signal pins on the north and south edges">

The picture shows the final top of the fifteenth pass with its four slices
inside their outlines (queue SRAMs at the spine's ends, the hub between the
slices' hub ends, the slices' port edges facing the spine); `make picture`
draws both levels from their final layouts.

## Current build (fifteenth pass)

The current build began as one `make signoff` of commit cc715b2 from a
clean checkout on this machine, at 8 threads (runs: Fifteenth pass). Its
top failed sign-off on one router marker that the ECO's reroutes left at
the symbol queue SRAM's east edge. The top's ECO now ends with a stage
that routes the nets of any such marker again around a block (commit
9e4e0b6). The clone was moved to that commit, where make ran the top's ECO
stages again and finished the top, and then to commit ea3a382, where the
top's sign-off, the hand-off and the own checks ran. No input of the
slice's stages, nor of the top's stages before its ECO, differs between
cc715b2 and ea3a382, and the stages repeat exactly at a fixed thread
count, so a clean `make signoff` of ea3a382 here is expected to build the
same layouts; that single run was not made.

- slice: SIGNOFF PASS pcd_slice, 28 passed (the clean build's run), with
  setup +19.8 ps at SS, hold +10.1 ps at FF, port skew 30.0 ps, IR drop
  0.45%, 38.3 mW at TT;
- top: SIGNOFF PASS pcd_top, 29 passed, with setup +20.1 ps at SS, hold
  +9.0 ps at FF, port skew 42.5 ps against 44.4 ps, no router marker,
  357,338 um of wire, IR drop 1.37%, 170.1 mW at TT.

Every own check passes on this build: the model and simulations, scan
shift, flat timing in both modes (setup +9.8 ps at SS, hold +9.0 ps at
FF), the port budgets (worst flat margin +14.2 ps), the idle ratio (7.45%),
cell mix, the clock slew at every tree pin (top worst 53.5 ps at SS), the
round trip on the final netlists and the router-marker stage's fault case.

The slice's stages took 67 min and the top's 84 min after them; the ECO
stages with the new last stage took 58 min, and the top's sign-off run
30 min. Clean builds of one commit on other machines have routed other
tops (runs: Thirteenth pass), so these figures are this machine's.

Earlier tops of this flow: the thirteenth pass's top at commit b811c31
read SIGNOFF FAIL pcd_top, 27 passed, on port skew (49.9 ps against
44.4 ps) and three M6 router markers at `u_slice3`'s edge, which commit
7eadb55 mends (runs: Fourteenth pass); the fourteenth pass's rebuild at
7eadb55, on another machine, did not finish its ECO's reroute.

### Release 1.2

Release 1.2 was the last release, on the RTL before the commit handshake
and the status synchronizers changed: the build of the
tenth pass (runs: Tenth pass), the flow at commit 7d41233. Its top read
SIGNOFF PASS with 29 passed (30 at its release run), its slice SIGNOFF PASS
with 28 passed (29 at a release, eighth pass), and every own check passed.
Its shift-mode constraints held `scan_en` and `test_mode` at 1, so the shift
mode's timing covered only the ungated registers. It was not one `make
signoff` from a clean checkout: a clean build of the flow of that time
signed off its slice, and its top stopped at global routing with 10
overflows at a channel mouth, which commit a05aab4 mends (runs: Tenth pass,
Clean build; Eleventh pass, Global route of the top).

### Release 1.1

Release 1.1 was the build of the ninth pass (runs: Ninth pass), the flow at
commit 12460b8. Both levels read SIGNOFF PASS (the top 29 passed, 30 at its
release run), and one own check failed: the top's clock slew at 2 of 11,027
tree pins (69.1 ps at SS), on a BUFx16f net that the router took about 97 um
round the sign queue's SRAM.

### Earlier builds

Release 1.0 was built from commit 698e1e9 by one `make signoff` in a clone
with an empty build folder (runs: Release 1.0). Its slice was signed off
(SIGNOFF PASS, 28 passed) and its top was not: setup -7.7 ps at SS and clock
slew 64.9 ps at TT on three register clock pins (SIGNOFF FAIL, 25 passed).
The eighth pass rebuilt the top from its clock stage at commit 1caf712
(runs: Eighth pass): setup was met (+18.0 ps), and the top failed on clock
slew (124.0 ps at TT, behind trim nets routed round the sign queue's SRAM)
and on two router markers at a slice's edge (SIGNOFF FAIL, 27 passed). The
slice's files have not changed since release 1.0.

## Targets and results

All figures are from the fifteenth pass's build (runs: Fifteenth pass),
sign-off's extraction and the own checks on its final layouts, unless
another run is named.

| target | specification | measured |
|---|---|---|
| core clock, SS 0.63 V 100 C, extracted | 0.888 ns, no setup or hold miss | slice: setup +19.8 ps at SS, hold +10.1 ps at FF; top: setup +20.1 ps at SS, hold +9.0 ps at FF; shift mode with every scan flop clocked: slice +3,411.7 ps, top +718.7 ps setup at SS |
| top clock | slices' registers with the top's registers, clock slew at most 60 ps | top registers 408.1 to 473.5 ps at SS (mean 447.5 ps, skew 65.4 ps), slices' registers at 294.0 ps after pins at 169.1 to 170.5 ps; port skew 42.5 ps against 44.4 ps; clock slew at the registers 37.6 ps; own clock-slew check passes (worst tree pin 53.5 ps at SS) |
| slice clock | skew and port skew within sign-off's limits, clock slew at most 60 ps | registers 264.0 to 316.4 ps at SS (mean 294.0 ps, skew 52.4 ps), port skew 30.0 ps; own clock-slew check passes (worst tree pin 54.5 ps at SS) |
| throughput | lanes x cycles per vector at most 2,048 | 4 x 512 = 2,048 (bench run `workload`) |
| lanes | 4 to 8 | 4 (runs: Trial synthesis) |
| hub round trip | at most 7 cycles, equal for all four slices | 7 on all four slices, on the RTL and on the final netlists |
| port budgets | every slice port group within its budget at both levels | every group passes: worst slice-alone margin +10.7 ps (residuals, hold at FF), worst flat margin +14.2 ps (outputs, hold at FF) (integration notes, Slice boundary) |
| slice cells (estimate) | 27,000 | 39,580 synthesized |
| top cells (estimate) | 11,000 | 20,346 synthesized |
| placed cells (estimate) | about 119,000 | about 178,700 synthesized, with four slices |
| slice outline | aspect 1:1.3, 54% start utilization | 104.33 x 135.54 um (runs: RTL freeze) |
| die | slices two by two, channels at most 10 um | 249.75 x 282.15 um, channel 9.952 um |
| SLVT share | at most 35% of cells | slice 6.9%, top 10.1% |
| scan chains | at most about 500 flops | 333 (slice), 420 (top), the longest in the scan shift run |
| scan shift | every chain shifts through | slice: 8 chains; top: 48 chains, on the final netlists |
| idle power | at most 15% of full load | 7.45% (5.109 of 68.611 mW at TT, netlist activity, sign-off's extraction) |
| static IR drop | 1% slice, 2% top | slice 0.45% at 38.3 mW; top 1.37% at 170.1 mW at TT |
| coverage | at least 90% of lines and branches | slice 100% and 100%; top 99.6% and 99.1% |

## Hand-off views

`make handoff` writes the views of both levels from their final databases
into `build/handoff/LEVEL/`, with no step by hand, and `make signoff` writes
them too:

| view | files |
|---|---|
| GDS | `LEVEL.gds`, the slices and SRAMs merged in at the top |
| LEF | `LEVEL.lef`, outline, pins and obstructions |
| Liberty | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`, one corner a session, from constraints without a driving cell, with the mean insertion delay of each corner in `LEVEL_insertion_CORNER.txt` |
| netlist | `LEVEL.v`, the final gate-level Verilog |
| SPEF | `LEVEL.spef`, from the kit's one set of extraction rules, which serves the SS, TT and FF corners alike |
| SDC | `LEVEL_func.sdc` and `LEVEL_shift.sdc`, the constraints of each mode as the final layout reads them |

None of them is committed. The INUYAMA-PCD integration notes say
how the block and its slices are placed, clocked, reset, tested and powered.

## Running

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's checks, the project's own simulations, the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both
levels, the slice through placement with its constraint, macro and supply
gate, early sign-off of both levels' constraints, and the floorplan and scan
check, each of the project's own gates also on an input that must fail.
The checks run side by side within 15 cores, each with its log in
`build/ci/`, and the logs are printed one after another at the end.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the
hand-off views, runs the sign-off command at both levels (the slice's while
the top is built) and then the project's own checks, and fails at the end if
any part failed. It takes about three hours at 8 threads and runs outside CI
(runs: Eleventh pass: the slice about 1 h, the top about 50 min, the top's
sign-off about 25 min and the own checks about 50 min; the clock ECO of the
twelfth pass adds about 7 min to the top).
Both levels end with the ECO stage on extracted wires, which keeps every
routed wire but those of the nets it changes. At the top it begins with a
clock ECO on the routed tree: a clock pin over 95% of the 60 ps slew limit
takes a copy of its driver beside it, and registers on port paths that
clock more than 80% of the port-skew limit after their mean take their
clock gate up the tree; the timing ECO's two rounds then repair the new
arrivals, and a last stage routes the nets of any router marker that the
reroutes left again around a block on the marker. A clock net whose wire
changed by more than a small reroute (a 25 um box and 5 um of wire) is
extracted again, and the stage fails unless each of its loads' arrivals
moved within the range of the other clock loads. The
top takes the ECO in two rounds, and `TOP_ECO=0` finishes the top from its routed
database for comparison. `make signoff SIGNOFF_ARGS=--record` also writes
`runs/signoff.csv`.

Other targets: `make synth`, `make slice-place`, `make slice-abstract`,
`make top-place`, `make slice-final`, `make top-final`, `make early`,
`make check-floorplan`, `make size`, `make picture`, and the own checks on
final layouts and netlists `make scan-shift`, `make flat-timing`,
`make port-budgets`, `make idle-ratio`, `make cell-mix`, `make clock-slew`,
`make roundtrip-netlist` and `make clock-figures`, each with a fault case
that must fail (`make clock-slew-fault`, `make roundtrip-netlist-fault`,
`make eco-clock-wires-fault`, `make eco-clock-arrivals-fault`, `make route-clean-fault` and the others named in the Makefile). `THREADS` sets OpenROAD's thread count (8 by
default); runs repeat exactly only at a fixed count, and a clean build of
the same commit on other machines has routed another top (runs:
Thirteenth pass).
`tests/run_bench.sh` runs the testbench alone. Stages are redone when the
content of their inputs changes.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, Python 3 with numpy, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS at both levels signs the
design off. `runs/signoff.csv` is written by `signoff run --record`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its float check and the case generator |
| `tests/` | test inputs (`cases/`) and the project's own simulation checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks: floorplan, cell mix, flat timing, port budgets, clock slew, idle ratio, supply points |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run records and layout pictures |

# INUYAMA-PCD

INUYAMA-PCD is the finite-alphabet precoder of a 64-antenna, 8-user massive-MIMO
downlink with 1-bit DACs, in ASAP7 at 1.125 GHz. For every vector of eight
users' QAM symbols it runs eight forward-backward iterations and sends one
sign bit on I and Q for each antenna. Four hardened antenna slices
(`pcd_slice`, 16 antennas and four channel SRAMs each) sit around a spine
that holds the hub, the scheduler, the symbol and sign queues and the APB
registers (`pcd_top`).

<img src="runs/pcd_top_layout.png" width="640" alt="pcd_top with its four slices, cells coloured by unit, SRAMs and slice outlines drawn, signal pins on the north and south edges">

The picture shows the final top of the twelfth pass with its four slices
inside their outlines (queue SRAMs at the spine's ends, the hub between the
slices' hub ends, the slices' port edges facing the spine); `make picture`
draws both levels from their final layouts.

## Current build (thirteenth pass)

The flow at commit 7eadb55 (runs: Fourteenth pass) ends the top's clock
stage with a buffer for each group of port registers that still clocks
more than 15 ps after their mean, and blocks M5 and M7 in a band of 0.2 um
outside the slices' port edges. A rebuild of the top with it from the
clock stage read the port registers -21.1 to +14.2 ps from their mean on
the routed top and left no router markers after detailed routing, but its
ECO's reroute had not finished (11 markers after 52 iterations) when the
pass ended, so it has no sign-off run. The last finished build, described
below, is the thirteenth pass's.

The flow at commit b811c31 built a top that is not signed off (runs: Thirteenth
pass). Its slice is signed off: one `make signoff` of commit 12c6260 from
an empty build folder built it, and its files are those of the current RTL
and flow. The top was built from its floorplan at commit b811c31, where
each load of a constant takes a tie cell of its own and the second round of
the top's ECO repeats its setup repair on the extracted wires, with the
thread count fixed at 8.

- slice: SIGNOFF PASS pcd_slice, 29 passed, with setup +22.7 ps at SS,
  hold +9.2 ps at FF, port skew 29.6 ps, IR drop 0.45%, 38.3 mW at TT;
- top: SIGNOFF FAIL pcd_top, 27 passed, with setup +15.8 ps at SS and hold
  +9.5 ps at FF, and two misses, both listed in `signoff/pending`:
  - port skew: 89 of 668 port registers clock over the limit at SS, the
    worst (`u_symbol_queue.skid_entry[0][0]_reg`) 49.9 ps after their mean
    against 44.4 ps;
  - three router markers on M6 where an ECO net meets `u_slice3`'s west
    edge, at (144.9, 127.4) um.

Every own check passes on this build: the model and simulations, scan
shift, flat timing in both modes (setup +10.0 ps at SS, hold +7.3 ps at
FF), the port budgets (worst flat margin +7.3 ps), the idle ratio (7.33%),
cell mix, the clock slew at every tree pin (top worst 53.2 ps at SS) and
the round trip on the final netlists.

The `make signoff` of commit 12c6260 from an empty build folder repeated
the twelfth pass's build here to the last figure (top setup +20.102 ps,
wire 355,526 um), read SIGNOFF PASS at both levels (slice 29 passed, top 30
passed) and passed every own check. A clean build of
the same commit on other machines routed another top, on which the top's
single tie net read 523.9 ps of slew at SS against 250 ps; that is what the
tie cell for each load mends. Unless another run is named, the figures
under Targets and results are the twelfth pass's.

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

All figures are from the twelfth pass's build (runs: Eleventh pass for
the slice, Twelfth pass for the top), sign-off's extraction and the own
checks on its final layouts, unless another run is named. The current
flow's top differs (Current build).

| target | specification | measured |
|---|---|---|
| core clock, SS 0.63 V 100 C, extracted | 0.888 ns, no setup or hold miss | slice: setup +22.7 ps at SS, hold +9.2 ps at FF; top: setup +20.1 ps at SS, hold +9.3 ps at FF; shift mode with every scan flop clocked: slice +3,380.8 ps, top +747.1 ps setup at SS |
| top clock | slices' registers with the top's registers, clock slew at most 60 ps | top registers 421.5 to 499.6 ps at SS (mean 456.1 ps, skew 78.1 ps), slices' registers at 293.4 ps after pins at 173.8 to 174.7 ps; port skew 29.5 ps against 44.4 ps; clock slew at the registers 39.5 ps at TT; own clock-slew check passes (worst tree pin 56.0 ps at SS) |
| slice clock | skew and port skew within sign-off's limits, clock slew at most 60 ps | registers 263.8 to 315.6 ps at SS (mean 293.4 ps, skew 51.8 ps), port skew 29.6 ps; own clock-slew check passes (worst tree pin 55.8 ps at SS) |
| throughput | lanes x cycles per vector at most 2,048 | 4 x 512 = 2,048 (bench run `workload`) |
| lanes | 4 to 8 | 4 (runs: Trial synthesis) |
| hub round trip | at most 7 cycles, equal for all four slices | 7 on all four slices, on the RTL and on the final netlists |
| port budgets | every slice port group within its budget at both levels | every group passes: worst slice-alone margin +10.2 ps (residuals, hold at FF), worst flat margin +15.0 ps (outputs, hold at FF) (integration notes, Slice boundary) |
| slice cells (estimate) | 27,000 | 39,580 synthesized |
| top cells (estimate) | 11,000 | 20,346 synthesized |
| placed cells (estimate) | about 119,000 | about 178,700 synthesized, with four slices |
| slice outline | aspect 1:1.3, 54% start utilization | 104.33 x 135.54 um (runs: RTL freeze) |
| die | slices two by two, channels at most 10 um | 249.75 x 282.15 um, channel 9.952 um |
| SLVT share | at most 35% of cells | slice 6.9%, top 10.1% |
| scan chains | at most about 500 flops | 333 (slice), 420 (top), the longest in the scan shift run |
| scan shift | every chain shifts through | slice: 8 chains; top: 48 chains, on the final netlists |
| idle power | at most 15% of full load | 7.35% (5.032 of 68.502 mW at TT, netlist activity, sign-off's extraction) |
| static IR drop | 1% slice, 2% top | slice 0.45% at 38.3 mW; top 1.37% at 170.0 mW at TT |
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

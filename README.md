# INUYAMA-PCD

INUYAMA-PCD is the finite-alphabet precoder of a 64-antenna, 8-user massive-MIMO
downlink with 1-bit DACs, in ASAP7 at 1.125 GHz. For every vector of eight
users' QAM symbols it runs eight forward-backward iterations and sends one
sign bit on I and Q for each antenna. Four hardened antenna slices
(`pcd_slice`, 16 antennas and four channel SRAMs each) sit around a spine
that holds the hub, the scheduler, the symbol and sign queues and the APB
registers (`pcd_top`).

<img src="runs/pcd_top_layout.png" width="640" alt="pcd_top with its four slices, cells coloured by unit, SRAMs and slice outlines drawn, signal pins on the north and south edges">

The picture shows the final top of its sixth pass with the slices of run
10 inside their outlines (queue SRAMs at the spine's ends, the hub between
the slices' hub ends); `make picture` draws both levels from their final
layouts.

The slice passes sign-off. Its tenth run, with long clock wires cut under
35 um and each SRAM's clock buffer beside its pin, gives SIGNOFF PASS with
27 checks passed (the lock check, which has nothing to compare in a
worktree, passes in the project folder), and the project's clock-slew,
scan-shift and cell-mix checks pass on it (runs: Clock plan, Slice run 10).
The top's sixth pass, on slice run 10's views, rebuilt the top's clock tree
without the tree builder's latency balancing and with a common delay to the
slices' registers, and takes its ECO in two rounds. Its final layout meets
setup and hold at sign-off at every corner and mode, and passes the clock,
LVS, equivalence and gate-level checks, while IR drop (3.99% on VDD, limit
2%) and data slew on 31 pins (worst 320 ps, limit 250) stay open
(runs: Clock plan, Top pass 6). DRC in
the sampled windows and the levels check pass as well, and sign-off reads
SIGNOFF OPEN with 28 checks passed and those two open. Of the project's own
checks on the top, scan shift, the round trip, the idle ratio (7.07%), cell
mix and flat timing in the functional mode pass, while flat timing in the
shift mode (hold -17.0 ps at FF from an APB input) and the clock-slew check
(23 tree pins over 60 ps, worst 77.7 ps) fail.
The RTL is frozen at the step unit's change (runs: RTL freeze). The design
is **not signed off**: `signoff/pending` lists every open item with its
figure and cause.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted | 0.888 ns, no setup or hold miss | slice: setup +19.8 ps at SS, hold +9.7 ps at FF (run 10, signed off); top: setup +20.6 ps at SS, hold +7.7 ps at FF (pass 6, sign-off slack passes) | runs: Clock plan, Slice run 10; Top pass 6 |
| top clock | slices' registers with the top's registers | pass 6 final: top 427.7 to 494.3 ps at SS (mean 451.6, skew 66.6), slices' registers at about 461.5 ps; sign-off clocks pass: port skew 42.7 ps (limit 44.4), clock slew 59.7 ps at the registers (limit 60); own clock-slew check: 23 tree pins over 60 ps (worst 77.7 ps) | runs: Clock plan, Top pass 6 |
| throughput | lanes x cycles per vector at most 2,048 | 4 x 512 = 2,048 | bench run `workload` |
| lanes | 4 to 8 | 4 | runs: Trial synthesis |
| hub round trip | at most 7 cycles, equal for all four slices | 7 on all four, on the RTL and on pass 6's final netlists | `tests/roundtrip`, `make roundtrip-netlist` |
| slice cells (estimate) | 27,000 | 38,821 synthesized at the trial, 39,580 with the step unit's second stage | runs: Trial synthesis; RTL freeze |
| top cells (estimate) | 11,000 | 20,114 synthesized | runs: Trial synthesis |
| placed cells (estimate) | about 119,000 | about 175,000 synthesized, with four slices | runs: Trial synthesis |
| slice outline | aspect 1:1.3, 54% start utilization | 104.33 x 135.54 um | runs: RTL freeze |
| die | slices two by two, channels at most 10 um | 249.75 x 282.15 um, channel 9.952 um | runs: RTL freeze |
| SLVT share | at most 35% of cells | slice 7.1% (run 10), top 8.8% (pass 6) | `make cell-mix` |
| slice clock | skew and port skew within sign-off's limits, clock slew at most 60 ps | sign-off clocks check passes (run 10): registers at a mean of 301.7 ps at SS with 60.6 ps skew (run 5: 475), port skew 35.5 ps (limit 44.4); own clock-slew check passes, worst tree pin 54.7 ps at SS | runs: Clock plan, Slice run 10 |
| scan chains | at most about 500 flops | 325 (slice), 416 (top) | `make check-floorplan` |
| scan shift | every chain shifts through | slice: 8 chains (final netlist of run 10); top: 48 chains (pass 6's final netlist) | `make scan-shift` |
| idle power | at most 15% of full load | 7.07% (4.83 of 68.31 mW, top pass 6 final, TT extraction, netlist activity) | `make idle-ratio`; runs: Clock plan, Top pass 6 |
| static IR drop | 1% slice, 2% top | slice 0.45% at 38.3 mW (run 10); top 3.99% on VDD at 170.0 mW (pass 6, open) | sign-off ir; runs: Clock plan, Slice run 10; Top pass 6 |
| coverage | at least 90% of lines and branches | 100% and 100% (slice, run 10); 99.5% and 99.1% (top, pass 6) | sign-off coverage |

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
hand-off views, runs the sign-off command at both levels and then the
project's own checks, and fails at the end if any part failed. It takes a
few hours and runs outside CI. Both levels end with the ECO stage on
extracted wires, which keeps every routed wire but those of the nets it
changes and fails if a clock wire changed by more than a small reroute (a
15 um box and 2 um of wire); the top takes it in two rounds, and
`TOP_ECO=0` finishes the top from its routed database for comparison.
`make signoff` has not yet been run end to end from a clean checkout. Slice
run 10 was built by make in a clean worktree (finished again at a later
commit for a naming fix), and top pass 6 stage by stage with the Makefile's
commands in the same build folder (runs: Clock plan). A build at the
current commit starts both levels again from the floorplan, since the
shared setup changed after those runs. `make signoff SIGNOFF_ARGS=--record` also writes
`runs/signoff.csv`. `make handoff` writes the hand-off views
alone into `build/handoff/LEVEL/`: GDS, LEF, Liberty at the slow, typical and
fast corners, netlist, extracted SPEF and the constraints of each mode.

Other targets: `make synth`, `make slice-place`, `make slice-abstract`,
`make top-place`, `make slice-final`, `make top-final`, `make early`,
`make check-floorplan`, `make size`, `make picture`, and the own checks on
final layouts and netlists `make scan-shift`, `make flat-timing`,
`make idle-ratio`, `make cell-mix`, `make clock-slew`,
`make roundtrip-netlist` and `make clock-figures`, each with a fault case
that must fail (`make clock-slew-fault`, `make roundtrip-netlist-fault`,
`make eco-clock-wires-fault` and the others named in the Makefile). `THREADS` sets OpenROAD's thread count (8 by
default); runs repeat exactly only at a fixed count.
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
| `scripts/` | the project's own checks: floorplan, cell mix, flat timing, idle ratio, supply points |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run records and layout pictures |

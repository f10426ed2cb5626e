# INUYAMA-PCD

INUYAMA-PCD is the finite-alphabet precoder of a 64-antenna, 8-user massive-MIMO
downlink with 1-bit DACs, in ASAP7 at 1.125 GHz. For every vector of eight
users' QAM symbols it runs eight forward-backward iterations and sends one
sign bit on I and Q for each antenna. Four hardened antenna slices
(`pcd_slice`, 16 antennas and four channel SRAMs each) sit around a spine
that holds the hub, the scheduler, the symbol and sign queues and the APB
registers (`pcd_top`).

<img src="runs/pcd_slice_final.png" width="320" alt="pcd_slice routed, metal layers"> <img src="runs/pcd_top_final.png" width="320" alt="pcd_top routed with its four slices, metal layers">

Both levels are routed to GDS and have had full sign-off runs. The slice's
fifth run passes sign-off on routing, DRC, LVS, clocks, hold, equivalence,
the netlist simulations, mutants, coverage, power and IR drop, and misses
setup by 39.2 ps on the step unit's one-cycle multiply. The top, finished
from its routed database without an ECO (`make TOP_ECO=0`, the default),
passes routing, LVS, equivalence, the netlist simulations, coverage, power
(170.1 mW) and IR drop (1.38%), and misses DRC on one supply-via rule
inside the slices,
setup by 135.5 ps, hold by 139.9 ps at SS and 96.8 ps at FF, port skew,
clock slew and data slew (runs: Top back end).
The RTL is frozen (runs: RTL freeze). The design is **not signed off**:
`signoff/pending` lists every open check with its figure and cause.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, extracted | 0.888 ns, no setup or hold miss | slice: setup -39.2 ps (16 endpoints, step unit), hold +9.8 ps at FF; top: setup -135.5 ps (391 endpoints), hold -139.9 ps at SS, -96.8 ps at FF (1,594 endpoints) | runs: Slice routing, run 5; Top back end, third pass finished |
| top clock | slices' registers with the top's registers | 613 against 633 ps at SS, 372 against 368 ps at FF (after the tree, estimates); sign-off on the final top: port skew 76.0 ps (limit 44.4), clock slew 171.7 ps at TT (limit 60); 6,796 hold cells after the tree | runs: Top back end, third pass finished |
| throughput | lanes x cycles per vector at most 2,048 | 4 x 512 = 2,048 | bench run `workload` |
| lanes | 4 to 8 | 4 | runs: Trial synthesis |
| hub round trip | at most 7 cycles, equal for all four slices | 7 on all four | `tests/roundtrip` |
| slice cells (estimate) | 27,000 | 38,821 synthesized | runs: Trial synthesis |
| top cells (estimate) | 11,000 | 20,114 synthesized | runs: Trial synthesis |
| placed cells (estimate) | about 119,000 | about 175,000 synthesized, with four slices | runs: Trial synthesis |
| slice outline | aspect 1:1.3, 54% start utilization | 104.33 x 135.54 um | runs: RTL freeze |
| die | slices two by two, channels at most 10 um | 249.75 x 282.15 um, channel 9.952 um | runs: RTL freeze |
| SLVT share | at most 35% of cells | slice 10.5% (run 5), top 3.5% (final) | `make cell-mix` |
| slice clock | skew and port skew within sign-off's limits | sign-off clocks check passes (run 5); flow extraction: mean 475 ps, skew 76 ps at SS | runs: Slice routing, run 5 |
| scan chains | at most about 500 flops | 325 (slice), 416 (top) | `make check-floorplan` |
| scan shift | every chain shifts through | slice: 8 chains (final netlist of run 5); top: 48 chains (final netlist) | `make scan-shift` |
| idle power | at most 15% of full load | 5.91% (4.1 of 69.4 mW, final top, TT extraction, netlist activity) | `make idle-ratio`; runs: Idle power |
| static IR drop | 1% slice, 2% top | slice passes (run 5) at 38.5 mW; top 1.38% at 170.1 mW (final) | sign-off ir; runs: Slice routing, run 5; Top back end, third pass finished |
| coverage | at least 90% of lines and branches | 100% and 100% (slice); 99.5% and 99.1% (top) | sign-off coverage |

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
few hours and runs outside CI. The top is finished from its routed
database (`TOP_ECO=0`, the default); `TOP_ECO=1` runs the ECO stage on
extracted wires, whose full reroute read worse timing at sign-off in its
trial (runs: Top back end). `make signoff` has not yet been run end to
end from a clean checkout: the recorded layouts were built stage by stage,
the top's last stages by hand with make's commands (runs: Top back end). `make handoff` writes the hand-off views
alone into `build/handoff/LEVEL/`: GDS, LEF, Liberty at the slow, typical and
fast corners, netlist, extracted SPEF and the constraints of each mode.

Other targets: `make synth`, `make slice-place`, `make slice-abstract`,
`make top-place`, `make slice-final`, `make top-final`, `make early`,
`make check-floorplan`, `make size`, and the own checks on final netlists
`make scan-shift`, `make flat-timing`, `make idle-ratio`, `make cell-mix`
and `make clock-figures`. `THREADS` sets OpenROAD's thread count (8 by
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

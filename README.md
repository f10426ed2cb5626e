# INUYAMA-PCD

INUYAMA-PCD is the finite-alphabet precoder of a 64-antenna, 8-user massive-MIMO
downlink with 1-bit DACs, in ASAP7 at 1.125 GHz. For every vector of eight
users' QAM symbols it runs eight forward-backward iterations and sends one
sign bit on I and Q for each antenna. Four hardened antenna slices
(`pcd_slice`, 16 antennas and four channel SRAMs each) sit around a spine
that holds the hub, the scheduler, the symbol and sign queues and the APB
registers (`pcd_top`).

<img src="runs/pcd_top_place.png" width="320" alt="pcd_top after placement">

The design is placed at both levels and is **not signed off**: the slice has
a clock tree and a global route but no detailed route, there is no GDS, and
`signoff/pending` lists every open check.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 0.888 ns | placed with ideal clocks: slice WNS -2.1 ps, top 0 ps; slice after clock tree and global route: -73.4 ps | runs: Slice placement, Top placement, Slice clock tree |
| throughput | lanes x cycles per vector at most 2,048 | 4 x 512 = 2,048 | bench run `workload` |
| lanes | 4 to 8 | 4 | runs: Trial synthesis |
| hub round trip | at most 7 cycles, equal for all four slices | 7 on all four | `tests/roundtrip` |
| slice cells (estimate) | 27,000 | 38,821 | runs: Trial synthesis |
| top cells (estimate) | 11,000 | 20,114 | runs: Trial synthesis |
| slice outline | aspect 1:1.3, 54% start utilization | 104.33 x 135.54 um, 57.1% after repair | runs: Slice placement |
| die | slices two by two, channels at most 10 um | 249.75 x 282.15 um, channel 9.99 um | runs: Top placement |
| SLVT share | at most 35% of cells | slice 4.6%, top 5.0% (placed) | `make check-floorplan` |
| scan chains | at most about 500 flops | 325 (slice), 416 (top) | `make check-floorplan` |
| idle power | at most 15% of full load | not measured yet | |
| static IR drop | 1% slice, 2% top | not measured yet | |
| setup and hold, both modes, SS and FF, extracted | no violation | not run yet | |

## Running

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's checks, the project's own simulations, the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both
levels, the slice through placement with its constraint, macro and supply
gate, early sign-off of both levels' constraints, and the floorplan and scan
check, each of the project's own gates also on an input that must fail.

Other targets: `make synth`, `make slice-place`, `make slice-abstract`,
`make top-place`, `make slice-final`, `make top-final`, `make early`,
`make check-floorplan`, `make size`, and the own checks on final netlists
`make scan-shift`, `make flat-timing` and `make idle-ratio`.
`tests/run_bench.sh` runs the testbench alone. Stages are redone when the
content of their inputs changes.

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, Python 3 with numpy, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS at both levels signs the
design off.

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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run records and layout pictures |

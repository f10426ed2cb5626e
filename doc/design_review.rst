INUYAMA-PCD design review
=========================

Before design work started, the architecture plan was reviewed by engineers
who had no part in writing it. They worked concrete cases through it and
reported only faults that they could show. Rows R1 to R11 are those findings,
rows C1 to C3 come from a later reading of the plan's stream and register
rules, and rows A1 to A6 from the same kind of review of the later change
to the clock plan and the top floorplan. The plan was fixed for every row. The last column names the bench
run (``+test=NAME`` of the top-level testbench) or the check that covers the
fix, with the result of its last run, or says planned where that run has
not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one residual register in a slice, B's residual arrived at edge 45
       while A's backward pass still read operands until edge 49, so antennas
       11 to 15 of context A were multiplied by B's residual. Every split of
       the latency budget failed the same way.
     - serious
     - Two residual registers per slice, loaded by ``res_valid`` into the
       one that ``res_context`` names, and a corrected budget of 19 edges
       (INUYAMA-PCD specification, Round trip).
     - Bench run ``workload`` with both contexts busy, bit-exact against the
       reference model (passes)
   * - R2
     - Vectors naming set 3 and set 7 arrived back to back while both
       contexts were busy. The queue word was full with 8 x 16 bits of
       symbols, so the second vector started with no record of its set.
     - serious
     - Symbols are 7-bit components, and a queue word holds their 112 bits
       and the 5-bit ``sym_tuser`` (INUYAMA-PCD specification, Number formats
       and Units).
     - ``queue_sets`` (passes)
   * - R3
     - A bank swap written over APB while k vectors of the old channel were
       queued gave all k the new channel. With the queue empty the write was
       still not aligned to a vector start.
     - serious
     - Each vector names its bank in ``sym_tuser`` and each beat in
       ``chl_tuser``, and a beat waits for the earlier vectors on its bank
       (INUYAMA-PCD interface, Channel load, rule L1).
     - ``bank_swap`` (passes)
   * - R4
     - A beat for bank 1 was accepted in the same cycle as the first vector
       naming bank 1, and the vector started within the 3-cycle loader
       pipeline. The single-port macro saw a read and a write together and
       lost a column.
     - minor
     - A vector waits until every earlier beat for its bank is written, and a
       beat accepted in the same cycle counts as earlier (INUYAMA-PCD
       interface, Channel load, rule L2).
     - ``load_race``, and the assertion in ``pcd_sram_256x64`` and
       ``pcd_sram_256x128`` that a read and a write never meet (both
       pass)
   * - R5
     - At power-up with no work waiting, ``clk_en`` was low and the slice's
       root gate passed no edge, so no slice flop saw the reset and a
       four-state simulation showed ``sgn_tvalid`` unknown.
     - serious
     - The slice's enable and reset registers are on the ungated clock, the
       gate is open while reset is held, and the minimum reset length counts
       every stage (INUYAMA-PCD specification, Clock gating, and INUYAMA-PCD
       interface, Resets).
     - Four-state Icarus check (``tests/xcheck``, passes), sign-off's
       netlist simulations of the slice from random and all-ones states
       (24 of 24 pass, run records, Slice routing), and ``reset_core`` at the
       minimum length with the slices idle (passes)
   * - R6
     - Yosys clockgate turned ``if (rst) q <= 0; else if (en) q <= d;`` into
       a gated flop that resets only while ``en`` is high, so a reset with
       ``en`` low left q unchanged.
     - serious
     - The synchronous reset is folded into the enable before the gates are
       inferred (INUYAMA-PCD specification, Clock gating).
     - Sign-off's equivalence check of the slice's synthesized and routed
       netlists against its RTL (passes, run records, Slice routing), and
       ``reset_core`` in mid-traffic (passes)
   * - R7
     - The top tree was balanced to the slice clock pins, with 220 to 290 ps
       at SS (110 to 160 ps at FF) of slice tree behind each pin. About 1,500
       top-to-slice input bits would need about 100 ps of hold delay at FF,
       several thousand cells against a top estimated at 11,000 (20,114
       after synthesis).
     - serious
     - The top tree reaches each slice pin earlier by the slice's own
       insertion delay, measured at each corner (INUYAMA-PCD specification,
       Floorplan, Top).
     - The resizer's count of hold buffers at the top after its tree: 138
       in the first pass, where a tree that left the slices' insertion
       uncounted ran out at 5,712, and 4,626 in the third pass, which left
       6,796 hold cells in the database (the count is of places, not
       cells), whose misses lie inside the top
       between registers on differently built trim chains (run records, Top
       back end). Flat timing on the final top (third pass, finished without
       its ECO): the boundary holds miss by 99.6 ps at SS and 87.1 ps at FF
       (slice ``psum_data`` into the hub's ``input_psum``), so R7 is not met
   * - R8
     - The ungated ``clk_en`` and ``rst_n`` registers of a slice clock 110 to
       290 ps earlier than its roughly 1,100 gated port registers, while
       sign-off allows 5% of the period (44 ps) or 30 ps.
     - serious
     - The slice tree balances the two ungated registers with the gated port
       registers, which leaves their path to the gate enable about 0.45 ns
       at SS (INUYAMA-PCD specification, Clock gating).
     - The slice's sign-off clocks check: the two registers and all 916
       port registers stand within the limit, port skew 26.3 ps at SS
       (passes, run records, Slice routing, run 3)
   * - R9
     - Conjugating HQ = -128 wraps back to -128 in 8 bits, so the backward
       product takes the wrong sign.
     - minor
     - The conjugate is folded into the multiplier's final add and subtract,
       so HQ is never negated (INUYAMA-PCD specification, Arithmetic).
     - ``extremes``, with channel components at -128 and +127 (passes)
   * - R10
     - With LANES = 4, four accumulators held only 160 of the 320 partial-sum
       bits, and the tree summed only four of the eight products of g[a].
     - minor
     - Eight forward accumulators whatever LANES is, and the accumulators and
       g collect both half-columns (INUYAMA-PCD specification, Units and Slice
       pipeline).
     - The whole bench on both lane counts. The design is built with
       LANES = 4, so every run covers it, and ``tests/lanes4/run.sh 8``
       repeats the workload and extremes runs with 8 lanes (passes)
   * - R11
     - The lo operands were to cross the east SRAM column on M5, which is
       vertical in ASAP7. M6 has about 1,100 tracks over the 84 um column
       after straps, ample for the roughly 150 nets.
     - minor
     - The crossing is on M6, and M5 over the macros is left for the straps
       (INUYAMA-PCD specification, Floorplan, Slice).
     - The slice's global-route report over the macro columns: 134 nets
       cross the east column on M6 against 1,320 tracks, none the west
       (run records, Slice routing)
   * - C1
     - A ``chl_tready`` that depends on the current beat's bank cannot fit
       the 445 ps input and 445 ps output budgets into 888 ps. With a
       registered ready and a buffer that takes a beat before its bank is
       checked, V0 on bank 1 runs, beat L for bank 1 waits in the buffer and
       the host sends V1 on bank 1, and then L waits for V1 and V1 for L.
     - serious
     - ``chl_tready`` comes from a flop, the loader buffers two beats, and
       beats and vectors are ordered by acceptance (INUYAMA-PCD interface,
       Streams, and Channel load, rules L1 and L2).
     - ``bank_swap`` (ordering case) and ``load_race`` (pass)
   * - C2
     - A vector accepted after beat 20 of a 64-beat load would be computed
       from 20 new and 44 old columns, and nothing would tell the host.
     - serious
     - A vector uses exactly the columns accepted before it, the host sends a
       vector only after the last beat of its set is accepted, and
       ``STATUS`` shows a pending load for each bank (INUYAMA-PCD interface,
       Channel load and Registers).
     - ``mid_load`` (passes)
   * - C3
     - Three separate APB writes of tau, beta and rho span at least about 67
       core cycles, so a vector can start between them and latch a mixed set.
     - serious
     - The values are staged in the APB domain, and a ``COMMIT`` write moves
       the set into the core as one over a four-phase handshake, so every
       vector latches the complete old or new set (INUYAMA-PCD interface,
       Parameters and Registers).
     - ``registers`` and ``reset_both`` (pass)

   * - A1
     - Clock plan change. With the top's registers up to 15 ps before the
       slices' at FF and the early derate on the launch, a top register's
       clock-to-output and wire must supply about 24 ps for hold at a
       slice input, while both levels set minimum delays of 0. The output
       split (361 and 500 ps) also loses about 16 ps at SS to the same
       offset.
     - medium
     - The top's trim floor is the slices' register mean less 5 ps, and
       both levels' minimum and maximum port delays carry the offset and
       the derate on the uncommon clock path: -5 ps at the slice's inputs,
       which credits the top register's clock-to-output, and -45 ps at its
       outputs, whose split becomes 361 and 457 ps (INUYAMA-PCD
       specification, Clock tree and Port budgets).
     - Flat timing across both final netlists at SS and FF in both modes
       (planned on the first layouts with this plan)
   * - A2
     - The boundary strips reach 73 um from the centre line, not 68, and
       the queue SRAMs come within 56.5 um of it, so the outer 16.4 um of
       each strip lies in the 11.6 um lane beside an SRAM.
     - medium
     - The floorplan states the true extents. The strips keep their place
       beside the pins, 1.6 um from the SRAM (INUYAMA-PCD specification,
       Floorplan, Top).
     - The top's global route without overflow (planned)
   * - A3
     - The trim only adds delay, so its floor bounds the top's registers
       from below only, and "to within 10 ps of that mark" was ambiguous.
     - low
     - The plan states both bounds, and the clock stage reports both
       levels' means at SS and FF (INUYAMA-PCD specification, Clock tree).
     - The top's clock report in the run records (planned)
   * - A4
     - The rule that every gate with more than 48 registers is copied
       contradicts "the hub's largest gate clocks 1,281 registers".
     - low
     - The figure is given as the count before copying.
     - None needed (documentation)
   * - A5
     - The 140 um clock trunk and the wires from the centre to the slices'
       clock pins leave thin margins against the 60 ps slew limit, the
       latter if ``clk`` stood at the far end of the slice's hub-end pins.
     - low
     - Two repeaters split the trunk in thirds, and ``clk`` is the first
       pin at the hub end, 2 um from the corner (INUYAMA-PCD specification,
       Floorplan, Slice).
     - The project's clock-slew check on the final layouts (planned)
   * - A6
     - The lead of the clock enable before the first command was stated as
       one edge in one place and two in another.
     - low
     - Both places now say that ``clk_en`` is high at the slice's port at
       least two edges before the slice takes the first command.
     - Bench runs ``workload`` and ``stalls`` (pass)

The reviewers also recomputed these figures and found them sound: the slice
area (53.8% utilization at 93 x 121 um), the die size, the pin counts and
densities, the SRAM read path (about 0.40 of the 0.86 ns left after
uncertainty), the round-trip wire lengths, the throughput of one vector per
256 cycles and the split of the IR-drop budget between the levels.

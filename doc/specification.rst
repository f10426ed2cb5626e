INUYAMA-PCD specification
=========================

INUYAMA-PCD is the finite-alphabet precoder of a 64-antenna, 8-user downlink
with 1-bit DACs. For every vector of eight users' QAM symbols it runs eight
forward-backward iterations on a relaxed antenna vector x and then sends one
sign bit on I and one on Q for each of the 64 antennas. It is built in ASAP7
for a core clock of 1.125 GHz (0.888 ns) at the slow corner (SS, 0.63 V,
100 C).

The design has two levels. ``pcd_slice`` is a hardened antenna slice that owns
16 antennas, and ``pcd_top`` places four copies of it (``u_slice0`` to
``u_slice3``) around a vertical spine that holds the hub, the scheduler, the
two queue SRAMs and the APB registers. Slice ``s`` owns antennas ``16s`` to
``16s + 15``.

The ports, registers and the outcome of every conflict are given in the
interface description (INUYAMA-PCD interface, all sections). This document
gives the algorithm, the number formats, the schedule, the pipelines, the
floorplan and the clocking.

Algorithm
---------

H is the 8 x 64 channel, s the symbol vector and x the antenna vector. x is
zero when a vector starts. One iteration does the following.

1. Forward pass. Each slice forms the partial sum ``p = H_s x_s`` over its 16
   antennas for all 8 users.
2. Residual. The hub adds the four partial sums to ``y = H x`` and forms
   ``r = y - rho s``, rounded and saturated to 12 bits.
3. Backward pass. Each slice forms ``g = H_s^H r`` for its 16 antennas.
4. Step and projection. ``x = clip(beta (x - tau g), -1, +1)`` on I and Q of
   each antenna.

After the eighth iteration the sign of each component of x is the output. The
first forward pass sees x = 0 and gives p = 0, so the first iteration is the
matched-filter start ``x = clip(beta tau rho H^H s)``.

Number formats
--------------

All values are two's complement unless they are marked unsigned. A complex
value is stored with I in the lower half of its field and Q in the upper half.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - field of user u or antenna a
   * - channel H[u][a]
     - 8-bit I and Q, one 128-bit column per antenna
     - I in bits 16u+7..16u, Q in 16u+15..16u+8
   * - symbol s[u]
     - 7-bit I and Q in 8-bit fields; bit 7 of each field is ignored
     - I in bits 16u+6..16u, Q in 16u+14..16u+8
   * - antenna state x[a]
     - 8-bit I and Q, +1.0 = 64, always within -64..+64
     - internal
   * - partial sum p[u]
     - 20-bit I and Q, 320 bits a slice
     - I in bits 40u+19..40u, Q in 40u+39..40u+20
   * - residual r[u]
     - 12-bit I and Q, 192 bits
     - I in bits 24u+11..24u, Q in 24u+23..24u+12
   * - tau, beta
     - 8-bit unsigned
     - beta = 64 is 1.0
   * - rho
     - 12-bit unsigned
     -

Arithmetic
----------

Every step below is exact, and the reference model computes the same integers.
``>>>`` is an arithmetic shift right, so ``(v + 2^(k-1)) >>> k`` rounds half up.
``sat12`` limits to -2048..2047 and ``clip64`` to -64..+64.

Forward pass, for each user u of slice s::

    pI[u] = sum over a of (HI[u][a] xI[a] - HQ[u][a] xQ[a])
    pQ[u] = sum over a of (HI[u][a] xQ[a] + HQ[u][a] xI[a])

A real product is at most 2^13 in magnitude and a complex part 2^14, so the sum
over 16 antennas stays below 2^18 and 20 bits hold it without saturation.

Residual, for each user u, in the hub::

    yI[u] = pI0[u] + pI1[u] + pI2[u] + pI3[u]          (22 bits)
    rI[u] = sat12((yI[u] - rho sI[u] + 32) >>> 6)      (Q alike)

Backward pass, for each antenna a, with the conjugate folded into the final
add and subtract so that HQ = -128 is never negated::

    gI[a] = sum over u of (HI[u][a] rI[u] + HQ[u][a] rQ[u])     (24 bits)
    gQ[a] = sum over u of (HI[u][a] rQ[u] - HQ[u][a] rI[u])

Step and projection, for I and for Q of each antenna::

    d = (tau g + 2^17) >>> 18             (14 bits)
    v = x - d                             (15 bits)
    x = clip64((beta v + 32) >>> 6)

In the first iteration of a vector x is taken as zero in both passes. The
output bit of a component is its sign bit after the eighth iteration: 1 when
the component is negative, 0 when it is zero or positive.

Scaling
~~~~~~~

With H scaled by 1/128 and x and s by 1/64, ``y = 8192 (H x)``, the residual
is ``128 r`` and g is ``16384 g``, so the parameters map to the algorithm as
``rho = 128 rho_real``, ``tau = 1024 tau_real`` and ``beta = 64 beta_real``.
The reset values (tau 112, beta 88, rho 1024) give a step of about 0.11, a
projection gain of 1.375 and a symbol scale of 8. For channels whose
components have a standard deviation of about 32 and 16-QAM symbols, the
reference model's float check finds the best results near this point, and the
signs agree with the floating-point algorithm in 99.4% of the components.

Schedule
--------

``LANES`` sets how many complex multipliers a slice has. With 8 lanes a slice
reads one channel column a cycle, so a pass over its 16 antennas takes a
16-cycle phase. With 4 lanes a column takes two cycles and a phase 32. The
design is built with 4 lanes, because the trial synthesis put the slice at
38,821 cells with 4 lanes and 55,095 with 8, and 4 lies nearer the plan's
27,000 (run records, Trial synthesis). The eight-lane build stays supported
and tested.

Two vectors are in flight, in contexts A and B. The scheduler runs a fixed,
free-running sequence of slots, one phase each:

.. list-table::
   :header-rows: 1

   * - slot (mod 4)
     - 0
     - 1
     - 2
     - 3
   * - work
     - A forward
     - B forward
     - A backward
     - B backward

A vector takes 32 slots from its first to its last. A context that is free at
the start of its forward slot takes the next waiting vector, if the start
rules of the interface description allow it. A context therefore finishes one
vector in 1,024 cycles, and two contexts give one vector every 512 cycles
(256 with eight lanes). Every vector takes the same number of cycles, so vectors
leave in the order in which they were accepted.

Slice pipeline
~~~~~~~~~~~~~~

Edges are counted from the edge at which the slice's command register takes a
slot command (edge 0). For antenna k of the phase (LANES = 8):

.. list-table::
   :header-rows: 1

   * - edge
     - forward pass
     - backward pass
   * - 1 + k
     - read address registered (set, k)
     - read address registered
   * - 2 + k
     - SRAM read
     - SRAM read
   * - 3 + k
     - operand register (bank select), x[k] operand
     - operand register (bank select)
   * - 4 + k
     - lane products
     - lane products (H by the context's residual)
   * - 5 + k
     - accumulate into the 8 user accumulators
     - first tree level
   * - 6 + k
     -
     - g[k] register
   * - 7 + k
     -
     - tau g partial-product registers
   * - 8 + k
     -
     - d register, old x[k] read
   * - 9 + k
     -
     - beta (x - d) register
   * - 10 + k
     -
     - clipped x[k] written, sign bit gathered
   * - 21
     - partial-sum register, ``psum_valid``
     -
   * - 26
     -
     - sign register, ``sign_valid`` (last iteration only)

With four lanes antenna k is read at edge 1 + 2k, each column is worked in two
halves (users 0 to 3, then 4 to 7), and the accumulators and g collect both
halves. The partial sum then follows at edge 37 and the sign register at 42.

tau g is split over two stages, because in one cycle it missed setup at SS
(run records, Slice routing). The first registers tau times the low 12 bits of g (unsigned) and tau times the
high 12 bits (signed), and the second adds the two with the rounding constant
of d. For example, g = -5000 splits into a high part of -2 and a low part of
3192, and tau g = -8192 tau + 3192 tau.

Round trip
~~~~~~~~~~

Between a context's forward and backward phases lies the other context's
phase. In that gap the slice's forward pipeline, the hub and the residual path
must all fit. Counted from the command of A's forward phase (edge 0), its last
address is at edge 16 and its first backward operand at edge 35, 19 edges
later. The budget is::

    forward latency (16 to 21)          5
    hub round trip (21 to 28)           7
    residual register to operand        7 at most
    total                              19

The hub round trip is exactly 7 cycles for all four slices, from the slice's
partial-sum register to its residual register. The stages are the hub's input
register, two adder levels, the subtraction of rho s, rounding and saturation,
and one output register for each slice. The residual of context B arrives at
edge 44, while A's backward pass still reads operands up to edge 50, so each
slice keeps one residual register for each context.

Between a context's backward phase and its next forward phase, x[k] is written
at edge 10 + k of the backward phase and read again at edge 3 + k of the next
forward phase, 25 edges later (56 with four lanes), so no bypass is needed.

Units
-----

Slice (``pcd_slice``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - channel store
     - ``pcd_channel_store``
     - four ``fakeram_256x64`` macros behind ``pcd_sram_256x64``: bank 0 and
       bank 1, each a lo half (users 0 to 3) and a hi half (users 4 to 7), at
       address {set, antenna}. The read data pass a bank-select mux into the
       128-bit operand register.
   * - lane array
     - ``pcd_lane_array``, ``pcd_complex_multiplier``
     - LANES complex multipliers, 8-bit channel by 12-bit operand, shared by
       both passes, and 8 forward accumulators whatever LANES is.
   * - residual registers
     - ``pcd_slice``
     - two 192-bit registers, one per context, loaded by ``res_valid`` into
       the one that ``res_context`` names.
   * - conjugate adder tree
     - ``pcd_adder_tree``
     - sums the backward products into g[k], one antenna a cycle.
   * - step and projection
     - ``pcd_step_unit``
     - d, v and the clipped x as in Arithmetic.
   * - antenna state
     - ``pcd_antenna_state``
     - x for 16 antennas and both contexts (512 flops), the per-context tau and
       beta, and the 32-bit sign register.
   * - slice control
     - ``pcd_slice_control``
     - the command register, the read-address sequence, the tags that follow
       each pipeline stage, and the root clock gate with its ungated enable
       and reset registers.

Top (``pcd_top``)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - symbol queue
     - ``pcd_symbol_queue``
     - one ``fakeram_256x128`` FIFO behind ``pcd_sram_256x128``, with a
       two-entry skid buffer at the input and a prefetch register at the head.
       A word holds the 16 seven-bit symbol components (112 bits) and the
       vector's ``sym_tuser`` (117 bits).
   * - sign queue
     - ``pcd_sign_queue``
     - one ``fakeram_256x128`` FIFO in front of the ``sgn_`` stream with a
       two-entry output register.
   * - scheduler
     - ``pcd_scheduler``
     - the slot counter, the two contexts with their latched parameters, the
       start rules, the slot commands and the slices' clock enables.
   * - hub
     - ``pcd_hub``
     - the four-way reduction, rho s for each context, rounding, the residual
       broadcast, and the sign gather.
   * - channel loader
     - ``pcd_channel_loader``
     - the ``chl_`` input buffer, the bank interlock and the steering of each
       beat to its slice.
   * - registers
     - ``pcd_apb_registers``, ``pcd_parameter_transfer``
     - the APB register file in the ``apb_clk`` domain and the handshake that
       moves a committed parameter set into the core domain.

Every top output towards a slice (slot command, parameters, clock enable,
residual and channel write) has one register for each slice, placed near that
slice's hub end. The scheduler starts a vector only when the head of the
symbol queue has been valid for a cycle and all four slices' clock enables are
already high, so a slice's ``clk_en`` is high at its port at least two edges
before the slice's command register takes the first command, as Clock
gating requires. The clock enable stays high while a
context is busy, while a vector is about to start, for 64 cycles after the
last of these, and while the loader is about to write to that slice. The
loader sends a beat to a slice only after that slice's enable has been
requested for two cycles, which costs up to two cycles whenever consecutive
beats go to different slices (64 beats of one set in antenna order are
accepted in 72 cycles). The hub
forms rho s for a new vector one component a cycle over 16 cycles, well
before the vector's first residual.

Library wrappers: ``pcd_sram_256x64`` and ``pcd_sram_256x128`` hold the
macros and assert that a read and a write never meet in one cycle,
``pcd_clock_gate`` holds the ICG cell, ``pcd_synchronizer`` is the two-flop
synchronizer, and ``pcd_reset_synchronizer`` synchronizes a reset with a
``test_mode`` bypass.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``core_clk``
     - ``clk``
     - 0.888 ns
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns, in phase with ``core_clk``

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. A slice has
only ``core_clk``.

The ports' outside delays in the functional mode are counted from the mean
clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - source or load
   * - ``sym_*``
     - 355 ps
     - 355 ps
     - the adjacent modulator
   * - ``chl_*``
     - 445 ps
     - 445 ps
     - the channel estimator across the die
   * - ``sgn_*``
     - 445 ps
     - 445 ps
     - the DAC serializers
   * - ``apb_p*``
     - 4.5 ns
     - 4.5 ns
     - the APB bridge

Every port is driven by a BUFx4 cell and loaded with 5 fF. Crossings between
the two clocks and the asynchronous reset inputs are bounded to one core
period (0.888 ns).

Clock gating
~~~~~~~~~~~~

Each slice has one ICG at its clock root. Its enable arrives on ``clk_en``
from the scheduler, is registered inside the slice on the ungated clock, and
then drives the gate, so the enable never races the early slice clock across
the boundary. The slice's reset input register is also on the ungated clock,
and the gate is held open while that register holds reset, and in test mode.
The two ungated registers are balanced with the gated port registers by the
clock tree.

The scheduler raises ``clk_en`` at least two cycles before the first slot
command or channel write for a slice, and holds it until the slice's last
pipeline stage has finished.

Finer gates are inferred by Yosys on enabled registers at both levels. The
synchronous reset is folded into the enable before the gates are inferred,
because clock gating would otherwise drop a reset that overrides the enable.
Every ICG takes ``scan_en`` on its SE pin.

A gate with more than 48 register clock pins is copied before the clock tree
is built, and its registers are split between the copies by halving their
bounding box along its longer side, so that each copy stands among at most 48
registers. Each copy has the original's clock, enable and scan-enable nets.
In the slice this gives the residual gates four copies each and the
partial-sum gate eight; the tree below a gate then stays short, so the gate
clocks shortly before its registers and their port budgets hold. At the top
the hub's largest gate clocks 1,281 registers before copying (the four slices'
partial-sum input registers and one more), and its copies follow the four
boundary strips.

Clock tree
~~~~~~~~~~

Both levels build their trees from SLVT buffers (BUFx4 to BUFx16f) with
SLVT clock gates, so the registers' clock arrival stays short and tracks
across the corners. Every clock port drives one BUFx16f beside the port,
which carries the clock to the tree's root. A slice's root gate is an
ICGx4 and every inferred gate an ICGx2. The tree builder balances the
gated branches, and a final trim lifts each leaf whose registers clock
more than 15 ps before the registers' mean to within 10 ps of that mark,
with SLVT buffers like the tree's. Later leaves are left as they are. Nets
that drive only tree cells are routed at double spacing on the upper clock
layers (M5 and M6 in a slice, M5 to M7 at the top). They keep the default
width, because M4 to M7 take rectangles only and a wider wire meeting its
vias breaks that rule.

The two levels meet at the die centre. At the top the clock port's buffer
drives a trunk of about 140 um down the spine to the centre, where one
BUFx16f starts the top's tree and another, built after the tree, drives the
four slice pins, which meet there. The two levels therefore share the port
buffer and the trunk. A slice's registers clock later than its pin by the
slice's own insertion delay, which the slice's timing views give at each
corner. The top's trim then takes the slices' register mean, less 5 ps,
as its floor at SS and again at FF. A trim can only add
delay, so the floor bounds the top's registers from below only: the tree
builder's own arrival bounds them from above, and the clock stage reports
both levels' means at SS and FF so that the run records can hold the two
within 15 ps. A slice whose registers still clock more than 15 ps before
the top's mean gets a short delay at its pin. The top's registers on port
paths are then held near their own mean at SS, for sign-off's port skew
(5% of the period): a clock gate, or a leaf buffer, whose port registers
still clock more than 15 ps after that mean takes a BUFx4 of its own
beside it, fed from a net of the ungated tree within 35 um that brings
them nearest 5 ps after the mean. Two repeaters split the
trunk in thirds, so each 47 um segment stays well inside the slew limit of
60 ps at SS on any of the upper clock layers.

.. list-table:: Clock arrival at the registers, SS, placement estimates
   :header-rows: 1

   * - level
     - from
     - registers
     - plan
   * - slice
     - its clock pin
     - 234 to 281 ps, mean 266 ps
     - 220 to 290 ps
   * - top
     - the clock port
     - mean 433 ps (slices 437 ps) in a placement trial (run records, Clock plan)
     - the slices' registers, within 15 ps

Before this plan a slice's registers clocked at 420 to 475 ps and the top's
at about 633 ps, behind 2,044 trim buffers. The long uncommon paths on both
sides of the boundary cost about 65 ps of the 5% derate on every boundary
path, and trim chains of mixed cells parted between SS and FF.

Resets
~~~~~~

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain, both active
low. Each is synchronized in its own domain by two flops, and the synchronized
reset acts synchronously, because ASAP7's scan flops have no asynchronous
reset. The reset synchronizers are the only unscanned flops, and ``test_mode``
bypasses them. The slices take the top's synchronized core reset on their
``rst_n`` port as a synchronous input. What each reset does, and its minimum
length, are given in the interface description.

Scan
~~~~

Full scan with mux-D flops, one clock domain per chain, and no chain ending
on a synchronizer. Each slice has 8 chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, 325 flops each. The top brings the slices' chains to its
own ``scan_in``/``scan_out`` ports, bits 8s+7..8s for slice s, and adds 16
chains of its own: bits 46..32 carry the core domain's flops (417 or 418 a
chain) and bit 47 the APB domain's 89. ``scan_en`` and ``test_mode`` are top
inputs. The reset synchronizers stay out of the chains, and the two stages of
each data synchronizer stay next to each other in their chain.

Floorplan
---------

Slice
~~~~~

The plan put the slice at about 93 x 121 um for 27,000 cells of about
0.12 um2, and the statement of work put the design at about 119,000 placed
cells, 11,000 of them at the top. After synthesis with four lanes the slice
has 38,821 cells (4,480 um2) and the top 20,114, so about 175,000 cells are
placed with the four slices. Of the 56,000 cells beyond the estimate,
47,300 are in the slices and 9,100 at the top. Most of them are arithmetic, because the 0.888 ns
clock needs a delay-driven mapping without full-adder cells. In a slice the
four complex multipliers take 15,180 cells, the rest of the lane array
7,676 and the step unit 6,355, and at the top the hub takes 14,531, most of
them in the six pipeline stages of the round trip and the four per-slice
residual registers (run records, Trial synthesis). The clock trees and hold
buffers of the layout come on top of these counts.

With the slice's 4,480 um2 of cells, 190 um2 for the scan flops, 2,809 um2
of SRAM, a starting utilization of 54% and the aspect of 1:1.3 (long edge
vertical), the slice is 104.33 x 135.54 um, with a core of 103.25 x 134.46 um. All ports are on the
east edge. The hub end of that edge is its south end in
R0 and holds ``clk`` first, 2 um from the corner, then ``res_`` and
``psum_``; the channel write, signs, slot command and test ports follow
towards the north.

The four SRAMs form two columns at the west edge, all placed MY so that their
pins face east. The west column holds the lo halves of both banks and the east
column the hi halves, so each bank-select mux sits beside its own two macros.
A 10 um channel between the columns takes the west column's pins and its
registers. The lo operands cross the east column on M6 (M5 is vertical in
ASAP7), and M5 over the macros is left for the straps to their M4 supply pins.
The lanes fill the band between the SRAMs and the port edge, with the adder
tree, step unit and partial-sum registers at the south end next to the hub
pins. Each SRAM input has room for about five hold buffers at its pins.

An SRAM's M4 pins are centred 0.060 um above a multiple of the 0.048 um M4
pitch in the macro, and the M4 tracks lie 0.012 um above one. A macro's y must
therefore be a multiple of the pitch, or every pin lies half a track off and
the router finds no access to it. Bank 0 of each column stands at the highest
such y below the core's top edge (92.976 um) and bank 1 0.48 um under it, since
two abutting macros break the M4 spacing rule between their edge pins.

The top sees the slice through its abstract, which covers M1 to M6 over the
whole block, so it can reach a pin only by a wire on the pin's own layer and
track. M4 to M7 take rectangles only, on their tracks only. The pins are
therefore on M6, one wire wide (0.032 um) on every second M6 track of the
slice from 2 um above its south edge (0.128 um pitch, up to 95.7 um). The M6
tracks lie 0.016 um above a multiple of 0.064 um in both levels, so a north
slice stands at a multiple of 0.064 um and a mirrored south slice where its
y plus the slice height is 0.032 um past one (146.048 and 0.556 um). M4
pins could not meet the top's tracks in the same copies as M6 pins, and an
M6 pin reached by a via from M7 leads only to an M7 wire over the slice.

The pins are 0.48 um long and end 0.06 um short of the core, where the M6
straps end. Within 0.2 um of the port edge M1 and M3 are blocked. The slice
reaches each pin by a via from M5 in its inner 0.28 um, and the slice's M5
straps keep 2 um clear of the edge for those vias. On the top's side, M5
and M7 are blocked for routing within 0.2 um outside each port edge, so
that no via lands an M6 wire end beside the pins' ends; the top's wires
reach the pins on M6 across that band.

Top
~~~

The die is 249.75 x 282.15 um, derived from the slice outline, a spine of
40 um and a channel of 10 um between the north and south slices (the plan
had about 232 x 260 um for the smaller slice). The slices sit in the corners
with
their port edges towards a vertical spine about 40 um wide: ``u_slice0``
north-west in R0, ``u_slice1`` north-east in MY, ``u_slice2`` south-west in MX
and ``u_slice3`` south-east in R180. The mirroring keeps every slice's hub end
at the die's horizontal centre line, and each pin stands at the same distance
from the centre in all four copies, so one pin order serves all orientations.
The channel between the north and south slices is at most 10 um (9.952 um,
after the slices are set on the M6 tracks).

The spine holds the symbol queue SRAM at its north end, where the symbols
enter, and the sign queue SRAM at its south end, where the signs leave. Its
middle, between the slices' hub ends, holds the hub and the scheduler, so the
hub faces the slices' partial-sum and residual pins, which lie from 7 to
73 um from the centre line. Each SRAM stands on the spine's centre line, its
near end 56.5 um from the centre line, and leaves a lane of 11.6 um on each
side for the channel-load and control wires. Clocks,
resets, symbols, channel load, APB and the test ports enter on the north edge
within the spine's width, and the signs leave on the south edge.

The hub's partial-sum input registers and residual output registers of each
slice are bound to a strip of the spine 10 um wide along that slice's
partial-sum and residual pins, so the 512 boundary wires of a slice stay
within the strip and the hub's adders sit between the four strips. The
outer 16.4 um of each strip lies in the lane beside a queue SRAM, 1.6 um
from the SRAM's pin edge (the west strips) or from its back (the east
strips). The 512 scan flops of a strip take 188 um2 of its 665 um2.

Port budgets
~~~~~~~~~~~~

Every slice input goes to a flop and every output comes from a flop, and the
top has a flop on the other end of each path, so each slice port path takes
one cycle across the boundary. Both levels count a port's delays from the
mean clock arrival at their own registers. Besides each side's logic and
wire, a boundary path loses time to three things:

- The two levels' register means may differ by up to 15 ps either way
  (Clock tree).
- Beyond the die centre each level has a clock path of its own, about 250 to
  280 ps at SS and 170 to 195 ps at FF. Sign-off derates it by 5%, which is
  14 ps at SS and 10 ps at FF on each side.
- A level's own timing derates the clock of the register that its port
  delays refer to as it would a launching register's, late for setup and
  early for hold, with no credit for the clock path it shares with the other
  registers. At an input this charges the slice's own tree a second time,
  which we keep as margin. At an output it grants the slice the same amount,
  so an output's budget pays it back.

.. list-table:: Losses across the boundary
   :header-rows: 1

   * - loss
     - setup, SS
     - hold, FF
   * - offset between the register means
     - 15 ps
     - 15 ps
   * - derate on the top's clock path
     - 14 ps
     - 10 ps
   * - derate at the slice's reference register (outputs only)
     - 14 ps
     - 10 ps
   * - total at an input
     - 29 ps
     - 25 ps
   * - total at an output
     - 43 ps
     - 35 ps

Uncertainty (27 ps for setup, 8 ps for hold) is charged once, by the level
that captures, and is not repeated in a budget. The cycle of 888 ps less the
27 ps setup uncertainty is split as follows. The figures inside the slice
were measured after placement (run records, Slice placement).

.. list-table::
   :header-rows: 1

   * - path
     - outside the slice, maximum
     - inside the slice
     - minimum
     - measured inside
   * - input (``ctl_*``, ``cfg_*``, ``ld_*``, ``rst_n``, ``clk_en``)
     - 550 ps: the top's port register (about 70 ps), up to 190 um of
       buffered spine wire (about 170 ps) and the 29 ps of losses, with
       margin
     - 311 ps: input buffer, wire and the first register's setup
     - -5 ps
     - about 72 ps
   * - residual input (``res_valid``, ``res_context``, ``res_data``)
     - 450 ps: the hub's residual register beside the spine, its wire and
       the losses
     - 411 ps: as above, where the first register is the residual registers'
       clock gate, which clocks ahead of them
     - -5 ps
     - see the run records, Slice routing
   * - output (``psum_*``, ``sign_*``)
     - 500 ps: the top's wire and register setup in 457 ps, and the 43 ps
       of losses
     - 361 ps: register and wire to the pin
     - -45 ps
     - 265 ps

An input's minimum is what the top's register supplies beyond the hold
losses. A top register at the offset, derated early, clocks 25 ps before the
slice's mean at FF. The fastest clock-to-output of SDFHx1 at FF is 22.9 ps in
SLVT and 26.8 ps in LVT (the Liberty's smallest clock slew and load), 21.8 ps
after the early derate. The wire counts for nothing, because the top's
register for each slice input stands near that slice's hub end. This gives
21.8 - 25 = -3.2 ps, taken as -5 ps.

An output must hold until the latest top register has captured it, which is
the 35 ps of losses plus that register's hold time, up to about 8 ps for
SDFHx1 at FF, with no credit for the wire. This gives -43 ps, taken as
-45 ps. A slice output passes a register, an inverter and an output buffer,
about 75 ps at FF on the last routed slice, which covers the 53 ps that the
minimum and the hold uncertainty ask for at a register on the mean.

The scan ports are timed in the shift mode only, at its 10 ns period, and
the functional mode puts a false path on them, since ``scan_in`` is read and
``scan_out`` used only while ``scan_en`` shifts. At the top every scan port
has 4.5 ns outside, as the APB ports have. A slice's scan port adds the top's
wire from the north edge (up to about 280 um, about 0.25 ns at SS) and the
losses, so 5.0 ns outside covers it with margin and leaves 4.97 ns inside.
Its minimums are the top port's 0 less the hold losses, -25 ps for
``scan_in`` and -35 ps for ``scan_out``.

The slice's constraints and its sign-off configuration carry these budgets,
minimum and maximum. At the top the same paths run between the top's
registers and the pins of the slice's timing view, which holds the slice's
part of each path at its corner. The top's own timing therefore checks each
boundary path whole, from or to its real registers, and needs no port delay
for it. The flat timing of both levels' netlists with their extracted
parasitics (``make flat-timing``) checks these paths once more with both
clock trees and the shared trunk in one session. A top register that clocks
far from the top's mean shows in both, and is no part of the budgets.

Routing layers are M1 to M6 in a slice and M1 to M7 at the top. The top's
power mesh is on M8 and M9, tied to the slices' M6 power pins through M7
stubs. The static drop budget of 3% per rail is split 1% inside a slice and 2%
at the top, each SRAM counted at 3 mW.

Supply points
~~~~~~~~~~~~~

The top is fed from a flip-chip micro-bump array on M9 that covers the die.
The M8 and M9 straps run in VDD and VSS pairs every 10.8 um, and a bump
stands on every second pair, so the bumps are 21.6 um apart in both
directions. The rails alternate like the squares of a checkerboard. Each pad
is 10.8 um square, half the bump pitch, and lies over one VDD and one VSS
strap of M9 and the V8 stack below them.

The pitch is set by the drop. M9 is thin (about 0.4 ohm a square), the area
that each bump feeds grows with the square of the pitch, and a slice draws
about 67 mW over its 104 x 136 um at placement. In an early estimate on the
placed top (typical corner, slices at 67 mW, each SRAM at 3 mW), this array
dropped 14.5 mV on VDD and 15.9 mV on VSS (2.07% and 2.28%). An array at
twice the pitch dropped 21 mV on VDD, against 9.9 mV with every M9 strap held
at the supply, so a coarser array would spend most of the top's share on M9
alone. These figures rest on the slice's abstract and the placed netlists, so
they are estimates. By them the top still exceeds its 2% share, most of all at
the two west slices. The 67 mW a slice came from an activity estimate that
overstated the multipliers' toggles (run records, Idle power); sign-off reads
38.5 mW a slice with its SRAMs, and 1.38% of drop at the top (run records,
Top back end). The array assumes that the package takes micro-bumps at a
21.6 um pitch.

The pad positions follow from the grid. The VSS straps of M9 are centred at
x = 2.54 + 10.8 k and the VDD straps 3.2 um further on, and M8 repeats this in
y. A bump is centred on every second strap pair, at::

    x_i = 4.14 + 21.6 i
    y_j = 4.14 + 21.6 j

wherever its pad lies inside the die. It carries VDD where i + j is even and
VSS where it is odd. On the 249.75 x 282.15 um die the first pair in each
direction is left out, because its pad would overhang the edge by 1.26 um, so
i runs from 1 to 11 and j from 1 to 12.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - M9 strap under the pad
     - feed points
   * - VDD
     - 66
     - x_i + 1.6
     - 396
   * - VSS
     - 66
     - x_i - 1.6
     - 396

Sign-off takes a source point as a square as wide as the wire that it lies on.
Each pad is therefore fed at six points on its own M9 strap, at y_j - 4.0,
-2.4, -0.8, +0.8, +2.4 and +4.0 um, and their squares cover 9.6 um of the
pad's length. For example, the VDD bump at i = j = 1 is fed at x = 27.34 um
from y = 21.74 to 29.74 um.

The slice is fed where the top's M7 straps land on its M6 supply pins. The
slice's VSS pins are centred at y = 1.053 + 5.4 k (k = 0 to 24) and its VDD
pins 0.384 um higher, all running across the core from x = 0.54 to
103.788 um. The top's VSS straps on M7 are centred at x = 1.54 + 5.4 m and
its VDD straps 0.864 um further on, so 19 straps of each rail cross every
copy. The east copies are mirrored in x, so in the slice's own frame they are
fed at other places than the west copies.

.. list-table::
   :header-rows: 1

   * - copies
     - VDD landings (x in the slice)
     - VSS landings (x in the slice)
     - unfed VDD pin ends (west, east)
   * - ``u_slice0`` (R0), ``u_slice2`` (MX)
     - 1.864 + 5.4 n, n = 0 to 18
     - 1.0 + 5.4 n, n = 0 to 18
     - 1.3 um, 4.7 um
   * - ``u_slice1`` (MY), ``u_slice3`` (R180)
     - 3.806 + 5.4 n, n = 0 to 18
     - 4.67 + 5.4 n, n = 0 to 18
     - 3.3 um, 2.8 um

The slice's own check is fed at the 475 landings of each rail in ``u_slice0``,
19 on each of the 25 pins. The check takes the slice's power from
``u_slice0`` in the top's bench, so its currents and its feed points then
belong to the same copy. The two sets interleave rather than nest, so neither
bounds the other everywhere. The drop peaks in the lane band, away from the
pin ends, and there the two sets come out close. An early estimate on the
placed slice read 0.99% on VDD and 0.86% on VSS with the points of
``u_slice0``, against 0.96% and 0.90% with those of ``u_slice1``. The routed
slice should therefore also be checked once with the east copies' points,
which the generator gives with ``--copy u_slice1``. A union of the copies
would feed the slice at points that no single copy has and would read too
low.

Each level's sign-off limit carries its share, so the slice is judged against
1% and the top against 2%. Note that at the top the check draws a slice's
current at the centres of its M6 pins, as the abstract gives them, so the
top's worst drop is found at the slice centres. The points are written into
the power tables of both sign-off configurations by
``scripts/supply_points.py``, which derives them from the outlines and the
grid scripts and refuses any point that lies on no strap of its net.

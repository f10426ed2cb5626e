INUYAMA-PCD interface
=====================

The precoder takes symbol vectors and channel columns on two AXI4-Stream
inputs, returns sign vectors on one AXI4-Stream output, and is programmed over
APB. Everything here is seen at the ports of ``pcd_top`` and is enough to
verify the design from. The slice ports at the end are internal to the top but
are the boundary of the hardened slice.

Top ports
---------

All core-domain ports are sampled and driven on the rising edge of ``clk``,
and APB ports on the rising edge of ``apb_clk``. Both clocks run at the
periods of the specification's Clocks and modes, with any phase between them
in the functional mode and in phase in the shift mode.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk`` at the pin
   * - ``apb_clk``
     - in
     - 1
     - APB clock, asynchronous to ``clk`` in the functional mode, in phase
       with it in the shift mode
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low
   * - ``sym_tvalid``, ``sym_tready``
     - in, out
     - 1, 1
     - symbol stream handshake
   * - ``sym_tdata``
     - in
     - 128
     - one symbol vector, user u in bits 16u+15..16u (I low byte, Q high
       byte, 7-bit components, bit 7 of each byte ignored)
   * - ``sym_tuser``
     - in
     - 5
     - {bank, set[3:0]} of the channel that the vector uses
   * - ``chl_tvalid``, ``chl_tready``
     - in, out
     - 1, 1
     - channel-load stream handshake
   * - ``chl_tdata``
     - in
     - 128
     - one channel column, user u in bits 16u+15..16u (I low, Q high, 8-bit)
   * - ``chl_tuser``
     - in
     - 11
     - {bank, set[3:0], antenna[5:0]}
   * - ``sgn_tvalid``, ``sgn_tready``
     - out, in
     - 1, 1
     - sign stream handshake
   * - ``sgn_tdata``
     - out
     - 128
     - one sign vector: bit 2a is the I sign and bit 2a+1 the Q sign of
       antenna a, 1 for negative (slice s's antenna k is a = 16s + k)
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1..0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable; test mode (reset synchronizer bypass, slice gates
       open). Both are 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48, 48
     - scan chains: bits 8s+7..8s are slice s's, bits 47..32 the top's

Streams
-------

The three streams follow AXI4-Stream: a beat transfers in a cycle in which
both ``tvalid`` and ``tready`` are high. ``sym_tready`` and ``chl_tready`` come
from flops, gated only by the core's reset register, so they never depend on
the same cycle's inputs. There is
no ``tlast``: every beat is a complete vector or column.

Symbol vectors
~~~~~~~~~~~~~~

Each symbol beat is one vector. The symbol queue holds up to 256 waiting
vectors (accepted and not yet started), and ``sym_tready`` is high in a cycle
exactly when fewer than 256 are waiting at the start of that cycle and the
core is out of reset. A starting vector stops counting as waiting in the
second cycle after its first slot begins. Vectors start in acceptance order, each in the first
forward slot of a free context at which all of these hold:

- the vector is at the head of the symbol queue;
- fewer than 256 sign vectors are reserved (in flight, or waiting in the sign
  queue);
- every channel-load beat for the vector's bank that was accepted before the
  vector has been written (rule L2 below).

A rule that comes to hold in cycle c counts for every slot that begins in
cycle c + 6 or later.

The symbol queue's memory has one port. A vector start and an accepted beat
in the same cycle both take effect: the start reads the memory and the beat
waits in the input buffer, which is why ``sym_tready`` depends only on the
count. While a beat arrives in every cycle, the next head is read only in
the first cycle without a write (or once the queue is full), so a context
can start some slots later than it would with gaps in the input. No beat is
lost and the order is kept.

A vector reads channel set ``sym_tuser[3:0]`` of bank ``sym_tuser[4]``, and
the parameters tau, beta and rho that are active in the core at its start.
All 32 values of ``sym_tuser`` are valid.

Sign vectors
~~~~~~~~~~~~

Each vector gives exactly one sign beat, in the order in which the vectors
were accepted. ``sgn_tdata`` is held while ``sgn_tvalid`` is high and
``sgn_tready`` is low. A sign vector formed in the same cycle as a read of
the sign queue's memory is written first and the read follows a cycle later,
which the two-entry output register hides. The rate at which a backed-up
sign queue drains is free. The sign queue holds 256 vectors;
while it is full no vector starts, so a stalled ``sgn_tready`` fills first the sign queue and then
the symbol queue, and loses nothing.

At full load, with both queues never empty and ``sgn_tready`` high, one sign
vector leaves every 512 cycles (256 in an eight-lane build).

A single vector's latency depends on where the slot sequence stands when the
vector arrives. The sequence restarts with every core reset. Counting the
first cycle after the reset in which ``sym_tready`` is high as cycle 0,
forward slots begin in cycles 31 and 127 and every 128 cycles after each
(15 and 63, every 64 cycles, with 8 lanes). A vector accepted in cycle a into
an idle design starts in the first forward slot that begins in a cycle s at
or after a + 6, because the symbol queue, the scheduler's head check and the
slices' clock enables take six cycles. Its sign beat is valid (``sgn_tvalid``
high) from cycle s + 1,008 (s + 512 with 8 lanes), whatever follows it, and
leaves in that cycle when ``sgn_tready`` is high. The 1,008 cycles are 30
phases to the vector's last backward slot, 44 cycles to the slices'
``sign_valid`` (edge 42 of that command) and 4 cycles through the hub and the
sign queue. With 8 lanes these steps take 480, 28 and 4 cycles.

.. list-table::
   :header-rows: 1

   * - sign latency
     - 4 lanes
     - 8 lanes
   * - from the start of the vector's first slot
     - 1,008 cycles
     - 512 cycles
   * - from acceptance, into an idle design
     - 1,014 to 1,109 cycles
     - 518 to 565 cycles

A vector accepted in cycle a starts no earlier than the first forward slot
at or after a + 5.

For example, with 4 lanes a vector accepted in cycle 200 starts in the slot
that begins in cycle 255, and its sign beat leaves in cycle 1,263, 1,063
cycles after it was accepted.

The design is idle for a vector when, counting only cycles since the last
core reset, every vector accepted before it has given its sign beat, and no
sign beat has left and no channel beat has been accepted in the vector's own
cycle or the 64 cycles before it.

Channel load
~~~~~~~~~~~~

Each channel beat is one column, written to antenna ``chl_tuser[5:0]`` of set
``chl_tuser[9:6]`` in bank ``chl_tuser[10]``. All 2048 values are valid. The
loader holds up to two accepted beats, and ``chl_tready`` is low while both
places are taken or the core is in reset. Beats are written in acceptance
order. Order between the two streams is by acceptance:

- L1. A beat for bank b is written only after every vector naming bank b that
  was accepted before the beat has left the compute (its sign vector is
  formed). Until then the beat waits and holds the beats behind it.
- L2. A vector naming bank b does not start until every beat for bank b that
  was accepted before the vector has been written. Until then it waits and
  holds the vectors behind it.
- A beat and a vector accepted in the same cycle count as the beat first, so
  the vector uses the new column.

A vector therefore uses exactly the columns accepted before it. The host must
send a vector only after the last beat of its set has been accepted; a vector
sent in the middle of a load uses the new columns accepted before it and the
old ones for the rest, and the beats behind it wait for it to finish (L1).
``STATUS`` shows for each bank whether beats are accepted and not yet written.
Loading one bank while vectors run on the other never stalls either stream.

Parameters
----------

tau, beta and rho are written to staging registers in the APB domain and take
effect in the core only as a complete set, when ``COMMIT`` is written. The
core's active set is latched by each vector when it starts and kept for all
eight of its iterations, so a vector uses either the complete old set or the
complete new one. After a core reset the active set is the reset set (tau 112,
beta 88, rho 1024) until the next commit completes.

Registers
---------

APB without wait states: ``apb_pready`` is high in every access phase once the
APB domain is out of reset, and low during its reset. A write takes effect at
the end of its access phase. ``apb_pslverr`` is high in the access phase of an
erroneous access, listed below; an erroneous write changes nothing, and an
erroneous read returns 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5043_0104
     - [31:16] 0x5043, [15:8] revision 0x01, [7:0] LANES (4; 0x08 in an
       eight-lane build)
   * - 0x004
     - ``TAU``
     - RW
     - 0x0000_0070
     - [7:0] staged tau
   * - 0x008
     - ``BETA``
     - RW
     - 0x0000_0058
     - [7:0] staged beta
   * - 0x00C
     - ``RHO``
     - RW
     - 0x0000_0400
     - [11:0] staged rho
   * - 0x010
     - ``COMMIT``
     - RW
     - 0x0000_0000
     - write [0] = 1 to send the staged set to the core; reads [0] = 1 while
       a transfer is pending. A write of 0 does nothing.
   * - 0x014
     - ``STATUS``
     - RO
     - 0x0000_0006 while the core is in reset
     - [0] core out of reset, [1] symbol queue empty, [2] sign queue empty
       (no sign vector waiting, the output register included), [3] context A
       busy, [4] context B busy (from the vector's first slot until its last
       backward slot begins), [5] bank 0 load pending, [6] bank 1 load
       pending

Unused bits read 0 and are ignored on writes. ``STATUS`` bits are each
synchronized into the APB domain and lag the core by up to three APB cycles.

Errors (``apb_pslverr`` high):

- any address at 0x018 or above;
- a write to ``ID`` or ``STATUS``;
- a write to ``TAU``, ``BETA``, ``RHO`` or ``COMMIT`` while a transfer is
  pending (``COMMIT`` reads 1).

A commit completes within 10 APB cycles when the core is out of reset. A
commit written while the core is in reset stays pending and completes after
the core reset ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n``
     - 16 cycles of ``clk``
     - both queues, both contexts, the loader's buffer, the bank interlock,
       the active parameter set (to its reset values), every slice's control
     - the channel SRAM contents, except beats accepted but not yet written;
       the APB registers and a pending commit
   * - ``apb_rst_n``
     - 4 cycles of ``apb_clk``
     - the staging registers, ``COMMIT``
     - everything in the core, including the active parameter set

The resets act through two-flop synchronizers, so a reset takes hold in the
third cycle of its clock after its pin falls. From then until the core
leaves reset, ``sym_tready``, ``chl_tready`` and ``sgn_tvalid`` are low, and
the readies rise between the third and the eighth cycle after ``rst_n``
rises. Likewise ``apb_pready`` is low from then until the fourth ``apb_clk``
cycle after ``apb_rst_n`` rises. Cycles after a pin changes count from cycle
0, the cycle that ends at the first clock edge that samples the new level.

A reset of one domain alone leaves the other running. A core reset sets the
active set to the reset values. A commit that is pending when the reset takes
hold, or is written during it, stays pending and completes with the staged
set after the core reset ends. The APB side learns of the core reset only
through a synchronizer, so ``COMMIT`` can fall during a core reset that took
hold less than two ``apb_clk`` cycles before it fell. The staged set then
still becomes active when the core reset ends, before the readies rise.
An APB reset during a transfer leaves the core with either the old set or the
complete new set, never a mix. A host that resets the core reloads every
channel set that was being loaded.

Both clocks run during a reset. ``apb_clk`` may stop between APB accesses
while ``COMMIT`` reads 0. Both resets may be asserted and released in
any order and at any time.

Slice ports
-----------

Every slice output comes from a flop and every slice input goes to a flop,
except ``clk``, ``scan_en`` and ``test_mode``. All are on the east edge in R0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, synchronous, active low
   * - ``clk_en``
     - in
     - 1
     - root clock gate enable
   * - ``psum_valid``, ``psum_data``
     - out
     - 1, 320
     - partial sum of a forward pass, one cycle
   * - ``res_valid``, ``res_context``, ``res_data``
     - in
     - 1, 1, 192
     - residual for one context
   * - ``ctl_valid``
     - in
     - 1
     - slot command, one cycle at the start of a slot
   * - ``ctl_context``, ``ctl_pass``
     - in
     - 1, 1
     - context (0 = A) and pass (0 forward, 1 backward)
   * - ``ctl_first``, ``ctl_last``
     - in
     - 1, 1
     - first and last iteration of the context's vector
   * - ``ctl_set``, ``ctl_bank``
     - in
     - 4, 1
     - channel set and bank of the context's vector
   * - ``cfg_tau``, ``cfg_beta``
     - in
     - 8, 8
     - the context's parameters, taken with a first-iteration forward command
   * - ``ld_valid``, ``ld_bank``, ``ld_addr``, ``ld_data``
     - in
     - 1, 1, 8, 128
     - one column write at address {set, antenna[3:0]}
   * - ``sign_valid``, ``sign_data``
     - out
     - 1, 32
     - signs of the slice's 16 antennas (bit 2k I and 2k+1 Q of antenna k)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

The top drives one slot command every phase (16 cycles with 8 lanes, 32 with
4) at most, and leaves a slot without a command when its context is free. The
slice takes ``cfg_tau`` and ``cfg_beta`` for the command's context when
``ctl_valid``, ``ctl_first`` and forward pass are all set. With edge 0 the
edge at which the slice's input register takes ``ctl_valid``, ``psum_valid``
is high after edge 21 (37 with 4 lanes) of a forward command, the residual of
that pass must be in the slice's residual register by edge 2 of the
context's backward command (edge 34 of the forward one with 8 lanes, 66 with
4), and ``sign_valid`` is high after edge 26 (42) of a
last-iteration backward command. ``res_valid`` loads the residual register of
``res_context``. The top drives it in the sixth cycle after the cycle in which
``psum_valid`` is high, so the slice's residual register takes it at the
seventh edge after its partial-sum register.

``clk_en`` is high in the slice's register at least one cycle before any cycle
in which its input registers take ``ctl_valid``, ``ld_valid`` or
``res_valid``, and stays high through the edge that clears the last
``psum_valid`` or ``sign_valid``, the last x write of a backward pass (edge
41 of its command, 25 with 8 lanes) and the edge of the last SRAM write.

``rst_n`` is synchronous to ``clk`` at the slice and must be low for at least
16 cycles. The slice resets whether or not ``clk_en`` is high. It ignores
``ctl_valid``, ``ld_valid`` and ``res_valid`` while ``rst_n`` is low, and
``psum_valid`` and ``sign_valid`` are low from the second edge at which
``rst_n`` is low. ``psum_data`` and ``sign_data`` are only defined while
their valid is high. ``ld_valid`` never meets
a read of the same bank: the top's interlock keeps writes and reads of one bank
apart by at least the length of the slice's pipeline.

INUYAMA-PCD integration notes
=============================

INUYAMA-PCD is delivered as one hard block, ``pcd_top``, that contains the
four antenna slices and all 18 SRAMs. It has one supply, two clocks and two
active-low resets, and it talks to the chip over three AXI4-Stream interfaces
and APB. The behaviour at its ports is defined in INUYAMA-PCD interface, and
the design, floorplan and clocking in INUYAMA-PCD specification.

Deliverables
------------

Every view below is built by make from a clean checkout with the installed
tools.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - RTL
     - SystemVerilog of ``pcd_top`` and ``pcd_slice``, with the SRAMs, clock
       gates and synchronizers behind their wrappers
   * - constraints
     - SDC for the ``func`` and ``shift`` modes
   * - GDS
     - the routed block, slices and macros included
   * - LEF
     - outline, signal and power pins, and obstructions
   * - Liberty
     - one timing model for each sign-off corner
   * - netlist
     - the final gate-level Verilog
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the sign-off constraints of each mode

The SRAMs are the platform's ``fakeram_256x64`` and ``fakeram_256x128``
models, with an abstract layout and a typical-corner timing view only. Every
figure that rests on them is therefore an estimate: the timing of paths
into and out of the SRAMs (taken with a 10% derate at every corner), their
clock pins' arrivals, the power and the IR drop. The top's timing of the
slices rests on the slices' timing views, and flat timing of both netlists
checks it again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - drives
   * - ``core_clk``
     - ``clk``
     - 0.888 ns
     - 10 ns
     - the spine and the four slices
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - the register file only

Both clocks come from the chip. The block has no PLL, divider or clock mux,
and the clock root of ``core_clk`` is at the die centre. ``apb_clk`` is
asynchronous to ``core_clk`` and every crossing is synchronized inside, so
the chip must treat the two clocks as asynchronous and need not relate their
phases in the functional mode. In the shift mode both run at 10 ns and in
phase, as given under Test. The block was closed with 27 ps of setup and 8 ps
of hold uncertainty, and jitter at the pins must stay within that.

The slices are gated at their clock roots by the block's own scheduler, so no
clock enable is ever needed from outside and ``clk`` can run whenever the
block is powered. The slice clocks stop while no work is waiting, and the idle
power is given in the run records once it is measured.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both may be
asserted asynchronously, since each is synchronized inside by two flops. Their
minimum lengths, what each clears and the state of the ports during a reset
are given in INUYAMA-PCD interface, Resets. Both clocks must run while either
reset is held, and the resets may be applied alone or together and released
in any order.

Ports and power
---------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - external delay (func)
   * - ``sym_*``
     - north, within the spine
     - 355 ps in and out (adjacent modulator)
   * - ``chl_*``
     - north, within the spine
     - 445 ps in and out (channel estimator across the die)
   * - ``apb_*``
     - north, within the spine
     - 4.5 ns in and out
   * - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``
     - north
     -
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - north
     - 4.5 ns in and out, in shift mode only
   * - ``scan_en``, ``test_mode``
     - north
     - 355 ps in, in shift mode only
   * - ``sgn_*``
     - south
     - 445 ps in and out (DAC serializers)

The block was timed with these delays outside its ports, so the chip's own
paths to and from each port must fit within them. Exact pin positions and
layers are those of the LEF.

The standard cells and every SRAM share one supply pair, ``VDD`` and ``VSS``.
The block's mesh is on M8 and M9 and is tied down to the slices' M6 power pins
through M7 stubs. Its M9 straps, 1.6 um wide on a 10.8 um pitch across the
whole die, are the block's power pins, and the chip grid must connect to
them. The block routes signals on M1 to M7 and power on M8 and M9, so no
chip wiring can cross it. The static drop inside the block is budgeted from
its power pins (INUYAMA-PCD specification, Floorplan, Top), and the drop of
the chip grid up to those pins comes on top of it. At sign-off of the
twelfth pass's build (run records, Eleventh pass and Twelfth pass), with ideal
supplies at the points that each level's configuration
names for every rail (475 for the slice, and 396 for the block, six on the
strap under each of 66 bumps), the slice alone drops 0.45% and the whole
block 1.26% on VDD and 1.37% on VSS, at the typical corner and the
workload's power (170.0 mW for the block).

Test
----

The design has full scan with mux-D flops on 48 chains. Bits 8s+7..8s of
``scan_in`` and ``scan_out`` belong to slice s and bits 47..32 to the top.
Each chain lies in one clock domain, and both clocks shift at 10 ns and in
phase, since ``scan_en`` and ``test_mode`` reach registers of both. The
only flops outside the chains are the reset synchronizers. ``scan_en``
selects shift and also drives the SE pin of every clock gate. ``test_mode``
bypasses the reset synchronizers and holds the slice gates open, so with it
high the tester must drive both resets as synchronous inputs. Both must be
tied to 0 in functional use. The SRAMs are not on the chains and have no
built-in self-test.

Slice boundary
--------------

Inside the block, ``pcd_slice`` is one hardened partition placed four times.
Its outline is 104.328 x 135.54 um, and all 733 signal pins lie on its east
edge in R0, one M6 track apart (0.128 um), between 1.984 um and 95.68 um
from its south edge. Its supply pins are 26 M6 straps each of ``VDD`` and
``VSS`` across the slice, which the top reaches from M7. Along the port edge,
from the south end, the pins come in this order:

.. list-table::
   :header-rows: 1

   * - from the south edge (um)
     - pins
   * - 1.984 to 2.368
     - ``clk``, ``res_valid``, ``res_context``, ``psum_valid``
   * - 2.496 to 67.904
     - ``res_data`` and ``psum_data`` in eight alternating groups of 24 and
       40 bits, lowest bits first
   * - 68.032 to 85.568
     - ``ld_valid``, ``ld_bank``, ``ld_addr[7:0]``, ``ld_data[127:0]``
   * - 85.696 to 89.792
     - ``sign_valid``, ``sign_data[31:0]``
   * - 89.92 to 93.376
     - ``rst_n``, ``clk_en``, ``ctl_valid``, ``ctl_context``, ``ctl_pass``,
       ``ctl_first``, ``ctl_last``, ``ctl_bank``, ``ctl_set[3:0]``,
       ``cfg_tau[7:0]``, ``cfg_beta[7:0]``
   * - 93.504 to 95.68
     - ``scan_en``, ``test_mode``, then ``scan_in`` and ``scan_out``
       alternating, bit 0 first

The four instances are mirrored so that every port edge faces the spine and
every slice's clock and hub end lies next to the die's horizontal centre
line, where the hub and the clock root are:

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - origin (um)
     - orientation
     - port edge
     - pin order along the port edge
   * - ``u_slice0``
     - north-west
     - 0.54, 146.048
     - R0
     - east
     - as above, ``clk`` at the south end
   * - ``u_slice1``
     - north-east
     - 144.882, 146.048
     - MY
     - west
     - as above, ``clk`` at the south end
   * - ``u_slice2``
     - south-west
     - 0.54, 0.556
     - MX
     - east
     - reversed, ``clk`` at the north end
   * - ``u_slice3``
     - south-east
     - 144.882, 0.556
     - R180
     - west
     - reversed, ``clk`` at the north end

Each slice stands where its pins meet the top's M6 tracks. A north slice's
origin is a multiple of 0.064 um in y, and a mirrored south slice is placed
so that its top edge lies 0.032 um past one.

A top that places it must keep to the budgets below at its pins. Every delay
counts from the mean clock arrival at the slice's registers. A maximum
outside is what the top's register, its wire and the losses across the
boundary may take of the 888 ps cycle (of the 10 ns shift period for the scan
ports), and the inside figure is what the slice keeps. A negative minimum
lets the top change an input that early before the slice's mean, or makes
the slice hold an output that long after it. The budgets are derived in
INUYAMA-PCD specification, Port budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, maximum
     - inside, maximum
     - minimum
   * - ``ctl_*``, ``cfg_*``, ``ld_*``, ``rst_n``, ``clk_en`` (in)
     - 550 ps
     - 311 ps
     - -5 ps
   * - ``res_valid``, ``res_context``, ``res_data`` (in)
     - 450 ps
     - 411 ps
     - -5 ps
   * - ``psum_valid``, ``psum_data``, ``sign_valid``, ``sign_data`` (out)
     - 500 ps
     - 361 ps
     - -45 ps
   * - ``scan_in[7:0]`` (in, shift mode only)
     - 5.0 ns
     - 4.97 ns
     - -25 ps
   * - ``scan_out[7:0]`` (out, shift mode only)
     - 5.0 ns
     - 4.97 ns
     - -35 ps

The functional mode holds ``scan_en`` and ``test_mode`` at 0 by case
analysis. The shift mode holds the scan flops' SE pins at 1 instead and
leaves both inputs free, with 5.0 ns outside the slice (355 ps at the top,
where they also reach the APB registers),
because the timer passes no clock edge through a clock gate whose SE or ENA
is held at 1. Both values of each are then timed at the shift period, and
every scan flop has a clock. The top times its side of every
boundary path against the slice's timing views, and the flat timing of both
netlists checks the whole path again.

The budgets hold only for the clocking that they assume. A buffer beside the
north-edge clock port drives a trunk of about 140 um, cut by repeaters, to
the die centre. There one BUFx16f drives the four slice ``clk`` pins, which
meet at the centre, and one BUFx24 drives the top's tree through a short
chain of common delay buffers, so the two levels share the port buffer and
the trunk. The common delay is set when the tree is built, so that the top's
registers reach the slices' registers, and the top's leaves are then trimmed
to no earlier than the slices' register mean less 5 ps.

In the final layouts of the twelfth pass's build (run records, Eleventh
pass for the slice and Twelfth pass for the top), on the flow's own
extraction, the
arrivals are:

.. list-table::
   :header-rows: 1

   * - point
     - SS (ps)
     - FF (ps)
   * - slice ``clk`` pins, after the top's port
     - 173.8 to 174.7
     - 115.5 to 116.3
   * - slice registers, after the slice's pin
     - 263.8 to 315.6 (mean 293.4)
     - 174.9 to 206.1 (mean 191.4)
   * - top registers, after the port
     - 421.5 to 499.6 (mean 456.1)
     - 279.6 to 334.0 (mean 298.6)

The slice's timing views carry the mean insertion delay at each corner
(284.4 ps at SS, 225.6 ps at TT and 195.8 ps at FF, written beside the
views in the slice's build folder as ``pcd_slice_insertion_slow.txt`` and
likewise for typical and fast), and the views have no driver on ``clk``.
The uncommon clock paths of the boundary are therefore about 260 to 320 ps
at SS on each side.

The measured figure of each port group is its worst slack: with the slice
alone against its budgets (sign-off's extraction of the slice), and through
the group's pins in flat timing of both final netlists (sign-off's
extraction of each level). ``make port-budgets`` writes the table and fails
on a missing or negative figure. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside, inside, minimum
     - slice alone, setup and hold (ps)
     - flat, setup and hold (ps)
   * - ``ctl_*``, ``cfg_*``, ``ld_*``, ``rst_n``, ``clk_en`` (in)
     - 550 ps, 311 ps, -5 ps
     - +22.8, +13.1
     - +201.4, +35.8
   * - ``res_valid``, ``res_context``, ``res_data`` (in)
     - 450 ps, 411 ps, -5 ps
     - +74.4, +10.2
     - +336.0, +46.0
   * - ``psum_*``, ``sign_*`` (out)
     - 500 ps, 361 ps, -45 ps
     - +96.8, +14.8
     - +225.6, +15.0
   * - ``scan_in[7:0]`` (in, shift)
     - 5.0 ns, 4.97 ns, -25 ps
     - +4,633.9, +11.7
     - +4,903.7, +53.2
   * - ``scan_out[7:0]`` (out, shift)
     - 5.0 ns, 4.97 ns, -35 ps
     - +4,746.2, +22.0
     - +4,925.3, +87.8

The figures are from the twelfth pass's run of the port budgets (run
records, Twelfth pass), the slice-alone ones on the eleventh pass's slice
and the flat ones from flat timing of both final netlists, which passes in
both modes. The slice's sign-off configuration carries the same
budgets as its constraints.

Rules for the chip
------------------

- The streams follow AXI4-Stream without ``tlast``, and every beat is a
  complete vector or column (INUYAMA-PCD interface, Streams).
- The host sends a vector only after the last beat of its channel set has
  been accepted. A beat for a bank that earlier vectors still use waits for
  them and holds the beats behind it, so a channel should be loaded into the
  bank that is not in use (INUYAMA-PCD interface, Channel load).
- ``sgn_tready`` may be held low for any time, and nothing is lost.
- tau, beta and rho take effect only when ``COMMIT`` is written
  (INUYAMA-PCD interface, Parameters).
- No clock enable, clock gate control or power-down input is needed from
  outside.
- ``apb_clk`` is asynchronous to ``clk`` in the functional mode, and
  ``STATUS`` lags the core by up to three APB cycles. In the shift mode the
  two clocks run in phase at 10 ns.

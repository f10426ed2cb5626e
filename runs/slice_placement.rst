Slice placement
===============

The first placement of the eight-lane slice (before LANES was set) missed by
75 ps after repair. Its worst path ran from the step stage's context tag
through the per-context tau mux into the 9 x 24-bit tau g multiply::

    u_control.step_context_reg/QN   63.5
    ... context mux and buffers     135 .. 342
    ... multiply, round, shift      342 .. 912
    u_step_unit.decrement_i[12]_reg/D  required 837, slack -74.9

The context is known one stage earlier, so tau and beta are now selected
with the tag of the stage before their multiplier and registered (commit
1dc44fe). The multiplier then starts from a flop.

With four lanes and that change, global placement read -216 ps, and repair
with detailed placement ended at -2.1 ps (TNS -3.0 ps), inside the 5% target.
The remaining path is the same multiply, 32 cells deep, from
``u_adder_tree.gradient_i[13]_reg`` to ``u_step_unit.decrement_i[11]_reg``.

.. list-table::
   :header-rows: 1

   * - stage
     - worst path (slack)
   * - SRAM read to operand register
     - 382 ps of 888 (+455 ps)
   * - lane multiplier, operand to product
     - +1.1 ps
   * - antenna state
     - +4.6 ps
   * - step unit, tau g
     - -2.1 ps

Utilization after repair is 57.1% (5,115 um2 of cells and 2,809 um2 of SRAM
in a 103.2 x 134.5 um core), SLVT is 4.6% of the cells, and the 2,600 scan
flops lie on 8 chains of 325. ``make check-floorplan`` passes. Not run yet:
the clock tree, hold repair (the SRAM inputs need about 50 ps), routing and
the congestion report over the SRAM columns (design review R11).

.. image:: pcd_slice_place.png

Top placement
=============

The top was placed with an abstract of the placed slice (its LEF, and one
Liberty view per corner, each written in a session of its own). The first
run (commit 35905ca before the hub change) ended at -142 ps WNS and
-59.9 ns TNS after repair. Every path over -51 ps was in the hub's rho s
stage::

    u_scheduler.context_load_reg
    ... context_load decode, 16:1 symbol select by index
    ... 12 x 7 multiply into the indexed rho_symbol register
    u_hub.rho_symbol[c][i]_reg          slack -142, 37 cells deep

The select and the multiply now sit in separate stages, with rho registered
beside the selected symbol so that a start 16 cycles after the previous one
(eight lanes) cannot mix the two contexts' rho. rho s is still ready long
before the first residual needs it. The single reset register also drove
every core register, which left ``sgn_tvalid`` only 9 ps of slack before any
clock tree, so each unit and each slice now has its own reset fan-out
register.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps, ideal clocks, not repaired)
   * - first
     - -142
     - -59,900
     - -10.9
   * - hub stage split, reset fan-out
     - 0 (worst +6.9)
     - 0
     - -10.3

The worst remaining setup paths are the APB register reads (``apb_paddr``
to ``apb_prdata``) and the status synchronizers' first stages, all met. The
spine is 40.0 um and the channel between the north and south slices 9.99 um.
The 6,319 scan flops lie on 16 chains, the longest 416. The slice's views
come from its placed database with ideal clocks, so the top's figures are
estimates until routed views exist. Not run yet: the clock tree with the
slices' insertion delay (design review R7), flat timing, routing and IR drop.

.. image:: pcd_top_place.png

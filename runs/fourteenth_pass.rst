Fourteenth pass
===============

The fourteenth pass mended the clock stage's handling of the late port
registers that failed port skew in the thirteenth pass's top, added a
routing keep-out at the slices' port edges for the M6 router markers, and
rebuilt the top from its clock stage at commit 7eadb55, in the build folder
of the thirteenth pass (the slice and the top's synthesis, floorplan and
placement unchanged, kept by their content stamps). Every stage ran at the
thread count of 8. The rebuild did not reach sign-off in this pass: the
ECO's reroute had not finished when the pass ended (below).

Late port registers
-------------------

In the thirteenth pass the symbol queue's skid registers, behind the split
gates ``_31834__split2``, ``_31834__split3`` and ``_31833__split3``, left
the clock stage 39 to 42 ps after the port registers' mean at SS on
placement estimates, and sign-off read 49.9 ps against 44.4 ps. The clock
stage moves the stream units' gates up the tree towards 10 ps before the
top's mean; three rounds piled eight gates onto two nets, and the split of
slow nets that follows then put a buffer stage back in front of them
(``clock_segment5410`` at 51.0 ps and ``clock_split_net5431`` at 84.2 ps
were split). A trial that repeated the moves and the splits after each
other made it worse: the same gates' registers stood up to 120 ps after the
mean.

The clock stage now ends with up to four rounds for the port registers
alone: a gate or leaf buffer whose port registers clock more than 15 ps
after their mean takes a BUFx4 beside it, fed from a net of the ungated
tree within 35 um, chosen on the net's arrival and an estimate of the new
wire's delay, aiming at 5 ps after the mean. A net takes at most two such
buffers a round, and nets that reach a slice or an SRAM, or read over 45 ps
of slew, take none. A first version that only walked up the gate's own
branch and ignored the new wire (a trial on the same placement) fed five
buffers from one net up to 60 um away: their inputs read 59 to 71 ps of
slew at SS and the registers still stood 23.7 ps after the mean.

.. list-table:: The top's clock stage on the same placement, SS, placement estimates
   :header-rows: 1

   * - figure
     - b811c31
     - 7eadb55
   * - port registers from their mean (ps)
     - -22.8 to +42.4
     - -17.1 to +18.0
   * - registers' insertion (ps)
     - 431.8 to 503.0, skew 71.1
     - 431.8 to 484.1, skew 52.3
   * - buffers for late port registers
     - none
     - 6, inputs at 18.0 to 40.9 ps of slew

On the routed top the clock ECO found no gate over its 35.5 ps target (it
moved three in the thirteenth pass). On its routed and extracted
result the port registers read -21.1 to +14.2 ps from their mean (437.5 to
472.8 ps, mean 458.6 ps, the flow's extraction at SS).

Keep-out at the slices' port edges
----------------------------------

The three M6 markers of the thirteenth pass lay where an M6 wire of
``_06529_`` ended at a via to M7 on the last M7 track outside ``u_slice3``,
between two port stubs, 7 nm from their ends. The routed top of that pass
already had two such markers on the same net, which the ECO did not touch.
The top's global route now blocks M5 and M7 in a band of 0.2 um outside
each slice's port edge (8 keep-outs; the M7 band beside ``u_slice0`` and
``u_slice2`` is cut round the M7 strap that crosses it). The stage fails
with fewer than 8 keep-outs; on a top with its slices removed it stopped
with 0.

The detailed route of the rebuilt top ended with no markers (383,809 um of
wire). On the same placement the first global route read 412,633 um of wire
with the keep-outs and 412,418 um without them (trials of the stage).

The rebuild
-----------

The stages up to the ECO's edits ran in 34 minutes: clock tree 266 s,
timing repair 87 s, global route 238 s, detailed route 960 s, clock ECO
with its reroute 382 s, the ECO's edits 97 s. The ECO's reroute then did
not converge: after 20 iterations it held 28 markers (shorts, spacing and
end-of-line on M2, M3 and M4), and its stubborn-tile iterations took up to
17 minutes each; after 52 iterations (2 h 10 min) it held 11. A trial
reroute of the same edited database with the keep-outs removed, on 6
threads beside it, held 123 markers after 8 iterations against 168, and 13
after 15 against 68, but it too stayed at 12 to 13 markers from its 14th to
its 37th iteration. The keep-outs slow the reroute's first iterations; they
are not what keeps it from converging.

Two things in this build are worse than in the thirteenth pass's and are
not yet explained:

- The global route stage's incremental reroute, after its repairs, sent
  some nets round the symbol queue SRAM: ``net4986`` (``input4987`` at
  (106.0, 250.0) um to a hold buffer 27 um north) took 620.7 um of guides,
  and the stage read -1,109.8 ps of setup on the skid registers behind it
  (-1,057.7 ps with the keep-outs removed, a trial). The first global
  route gave that net 43.9 um. The ECO's setup repair read +20.1 ps
  on the core clock after it.
- The detailed route's wire is 383,809 um, against 354,553 um in the clean
  build of 12c6260.

Open items
----------

- The top at 7eadb55 has no finished build and no sign-off run. Its ECO
  reroute held 11 markers after 52 iterations, and the same edits routed
  without the keep-outs held 12. The edits that it cannot route clean have
  not been located (the router writes its report only at the end).
- The nets sent round the symbol queue SRAM by the global route stage's
  incremental reroute.
- The sign-off figures of the current build remain the thirteenth pass's
  (commit b811c31), with its two misses listed in ``signoff/pending``.

Trial synthesis
===============

The first synthesis of the full design (commit 1dc44fe and the flow of
35905ca, ``make size``) counted the cells of the slice at both lane counts.
The count is of mapped cells, and "logic" leaves out buffers and ties as
sign-off's size check does.

.. list-table::
   :header-rows: 1

   * - LANES
     - slice cells
     - slice logic
     - slice flops
     - slice area (um2)
     - top cells
   * - 8
     - 55,095
     - 53,530
     - 3,163
     - 6,350
     - 20,117
   * - 4
     - 38,821
     - 37,708
     - 2,600
     - 4,480
     - 20,114

The plan expected 27,000 cells a slice and 11,000 at the top. Four lanes lie
nearer 27,000, so LANES is 4, and a vector now takes 512 cycles (the
specification's throughput goal is lanes times cycles per vector at most
2,048, which both choices meet). The slice is still 44% over its estimate
and the top 83% over. We added no logic and cut no function to move either
figure.

Where the cells go at four lanes: the four complex multipliers take 15,180
(3,795 each), the rest of the lane array 7,676, the step unit 6,355, the
antenna state 3,620 and the adder tree 3,238. At the top the hub takes 14,531
of 20,114, most of it the six pipeline stages of the round trip and the four
per-slice residual registers. The size comes from the delay-driven mapping
without full-adder cells, which the 0.888 ns clock needs. Rewriting the
multiply casts gave the same cell count in a trial.

The outlines follow from the measured area (specification, Floorplan): the
slice is 104.33 x 135.54 um and the die 249.75 x 282.15 um, against the
plan's 93 x 121 and 232 x 260.

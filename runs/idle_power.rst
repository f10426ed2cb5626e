Idle power
==========

Sign-off's power check read 170.1 mW for the final top at TT on the
workload, and the project's idle-ratio script read 271.4 mW at load for the
same top, standard cells alone. Both ran on the final netlists of slice run 5
and of the top (third pass, finished without its ECO) with sign-off's TT
extraction, at the typical corner with the kit's TT Liberty, in the
functional mode.

Cause
-----

The figures count different things, and the script's activity was wrong.

- Sign-off's 170.1 mW is a total. The top's standard cells take 3.73 mW and
  its two SRAMs 6.32 mW by Liberty, and each slice counts at its own run's
  38.52 mW (14.79 mW of standard cells and 11.73 mW of SRAM by Liberty, from
  the activity of ``u_slice0``). The limits add 3 mW to each of the 18 SRAMs
  on top of the Liberty power, 54.0 mW in all. Its window is the whole
  workload run, 0 to 24.4 us, with power-up, the channel load and the drain.
- The script measures standard cells only, over the sustained window (sign
  vectors 4 to 44, 5.15 to 23.34 us) and idle (20 us with the queues empty).
  It simulated the RTL and gave OpenSTA the toggles of the flops and SRAM
  outputs alone. OpenSTA then derived every gate's activity from its inputs'
  as if they were independent, so along the multipliers' and adders' XOR
  chains the input toggles add up, where a simulation gives a net at most
  one toggle a cycle. The combinational logic came out at 241.1 mW. The
  idle figure was hardly affected, because with the slices' clocks stopped
  there are few toggles to propagate.

Parasitics, corner, clock period and leakage (0.33 mW) were the same in
both. The four slices were counted as netlists in the script and as four
copies of ``u_slice0`` in sign-off, which makes no visible difference (14.81
to 14.86 mW a slice in the script with sign-off's window).

Fix
---

The script now runs the top's bench on the two final netlists, with the
kit's cell models renamed for LVT and SLVT as the scan shift check does,
dumps a SAIF over each window and gives every cell output the toggles of its
own net, clock gates and clock buffers included. Verilator leaves nets whose
names begin with an underscore out of a trace unless told
(``--trace-underscore``), and most of the netlists' nets are named so. The
first trial without it annotated 70,796 of 231,720 outputs and the activity
step failed, as it must above 0.1% missing. The script also takes
``IDLE_OUT`` for its outputs, so a trial can run outside ``build/``. The
idle ratio is computed as before: standard-cell power with the queues empty
over that of the sustained workload.

.. list-table::
   :header-rows: 1

   * - figure (TT, extracted, standard cells)
     - RTL flops and propagation
     - netlist simulation
   * - load, sustained window (mW)
     - 271.4
     - 69.4
   * - of it combinational, sequential, clock (mW)
     - 241.1, 16.8, 13.5
     - 47.8, 8.8, 12.8
   * - a slice, top (mW)
     - 66.7, 4.4
     - 16.5, 3.5
   * - idle (mW)
     - 4.09
     - 4.10
   * - idle ratio (limit 15%)
     - 1.51%
     - 5.91%

With sign-off's window (0 to 24.39 us) the fixed script gives 14.82 mW of
standard cells a slice and 3.72 mW at the top, against sign-off's 14.79 and
3.73 mW, and the same SRAM power by Liberty (11.73 mW a slice, 6.32 mW at the
top). The sustained window reads 10% more than the whole run (69.4 against
63.0 mW), since the whole run includes the quiet start. In the idle window
the top's standard cells take 3.05 mW, nearly all of it its clock tree, and
each slice 0.26 mW.

The script's output::

    workload window 5152.620 to 23338.860 ns
    activity: 20480 core cycles, 231720 of 231720 cell outputs annotated
    idle window 2596.512 to 22596.936 ns
    activity: 22523 core cycles, 231720 of 231720 cell outputs annotated
    FIGURE load_mw 69.423
    FIGURE idle_mw 4.101
    FIGURE idle_ratio_pct 5.91
    IDLE PASS: 5.91% of full load

``--idle-on-workload`` still fails (100.00%, above 15%).

Left as it is
-------------

The simulation has no cell delays, so glitches are not counted, as in
sign-off. The SRAM figures are the kit's Liberty for its generated RAMs and
are estimates. The netlist bench takes 13 minutes to build with four jobs,
the two tests then take 9 minutes side by side and the two sta sessions 3,
and the must-fail run another 15, so ``make idle-ratio`` takes about 40
minutes.

Flow run 16: rebuild with the packed acc_byte, the scan restitch and no FSM recoding
====================================================================================

``make final FLOW_CORES=14`` in a clean clone of commit d76e8ac, on fourteen
threads with nothing else running beside it but a one-core ``rtl`` check (run
rtl-01). It takes every change made after run flow-10's netlist: the string
lane's packed ``acc_byte``, synthesis with ``-nofsm``, the scan restitch after
the tree and ``repair_timing -max_passes 100000`` in the tree stage. The run
took 2 h 20 min from synthesis to GDS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Figures
   * - synthesis
     - 7 min
     - 2.7 GB
     - 83,636 cells (82,494 in flow-10); ``phase[0..2]`` of the writer parser
       named as in the RTL
   * - global placement
     - 32 min
     - 1.8 GB
     - 2,238 buffers from the timing-driven repair
   * - clock tree
     - 9 min
     - 2.0 GB
     - trunk of 2 buffers, H-tree of 4 levels to 16 taps, 211 clock gate
       clones; 4,270 hold buffers (11,294 in flow-10); the scan restitch
       cut leaf changes along each chain, for example chain 0 from 747 to 53
   * - global route
     - 15 min
     - 3.2 GB
     - 0 overflow; 56 buffers for slew, 293 hold buffers (1,949 at the cap in
       flow-10); hold +15.0 ps on the flow's estimate
   * - detailed route
     - 66 min
     - 16.2 GB
     - 430, then 47, then 0 violations; wire 558,756 um, 975,585 vias
   * - fill, final report
     - 7 min
     - 3.5 GB
     - 

Cells after routing, from the final report: 86,421 standard cells without
the 5,141 tap cells and the 129,391 fill cells (94,222 counted the same way in
flow-10), of which 7,814 are timing repair buffers (16,482 in flow-10); 15,194
flops and 368 clock gates. Standard cell area without fill 13,302 um2 in the
flow's report; sign-off counts 13,152 um2 (run signoff-03).

The flow's own setup figure after the tree and at global route reads
-507 ps and -539 ps at ``csv_tvalid``. That path runs from ``core_rst_n``
through the reset bypass, which only the flow times, since it leaves
``scan_mode`` free; the ``func`` mode holds ``scan_mode`` at 0 and the
``shift`` mode holds ``core_rst_n`` high. Sign-off's setup on the same
layout is +12.6 ps (run signoff-03). Run flow-10 showed the same figure
(-260 ps). It costs the repair some sizing but no buffers; a false path for
it in the flow constraints is left for the next flow change, since a change
now would alter the layout of this run.

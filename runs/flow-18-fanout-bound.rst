Flow run 18: rebuild with a fan-out bound and a wider slew margin
=================================================================

``make final FLOW_CORES=14`` in a clean clone of commit d259bf9, on fourteen
threads with nothing else running beside it but a one-thread timing session
on the global-route database (below). The RTL and the synthesis script are
those of run flow-16 (commit d76e8ac). Three flow inputs changed, each with
its cause:

* ``set_max_fanout 32`` in the flow constraints. The one slew miss of run
  signoff-03 was a BUFx10 into 125 dispatcher inputs, whose slew the wire's
  resistance set (a larger or faster driver did not mend it). The bound makes
  the repair split such nets from placement on. Sign-off reads the mode SDCs,
  which carry no fan-out limit.
* ``SLEW_MARGIN`` 20 in place of 10. The same net passed the repair after
  global route on estimated parasitics with 10% margin and read 0.3319 ns
  against 0.32 once extracted, so the estimate was at least 13% low there.
* A false path from ``core_rst_n`` to ``csv_tvalid`` and ``col_tready`` in the
  flow constraints only. The reset bypass joins them while the flow leaves
  ``scan_mode`` free; ``func`` holds ``scan_mode`` at 0 and ``shift`` holds
  ``core_rst_n`` high, so neither sign-off mode has the path. Run flow-16's
  own setup figure read -507 ps there.

The run took 2 h 13 min from synthesis to GDS.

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
     - 83,636 cells, as in run flow-16
   * - global placement
     - 26 min
     - 1.8 GB
     - the timing-driven repair found 698 slew and 394 fan-out violations and
       inserted 2,561 buffers in 752 nets (2,238 buffers in run flow-16)
   * - resize, detailed placement
     - 4 min
     - 1.3 GB
     - 10 slew violations at the 20% margin, 20 buffers
   * - clock tree
     - 9 min
     - 2.0 GB
     - after the scan restitch, 32 slew and 19 fan-out violations, 79 buffers;
       4,499 hold buffers (4,270 in run flow-16); the flow's setup after the
       tree +3.8 ps, where run flow-16 read -507 ps on the bypass path
   * - global route
     - 16 min
     - 3.2 GB
     - 0 overflow; 76 slew violations at the 20% margin, 91 buffers in 46
       nets; setup -12.9 ps on 5 endpoints, +3.0 ps after 5 resizes; 271 hold
       buffers (293 in run flow-16)
   * - detailed route
     - 52 min
     - 16.3 GB
     - 38,419, 6,915, 5,444, 354, 30, 1, 1, then 0 violations; wire
       573,672 um (558,756 in run flow-16), 985,961 vias
   * - fill, final report
     - 8 min
     - 3.5 GB
     - 

Cells after routing, from the final report: 87,561 standard cells without
the 5,141 tap cells and the 130,871 fill cells (86,421 in run flow-16), of
which 8,931 are timing repair buffers (7,814 in run flow-16) and 1,268 other
buffers; 15,194 flops and 361 clock gates. Standard cell area without fill
and taps 13,211 um2 in the flow's report.

Timing at global route, read in a separate one-thread session on
``5_1_grt.odb`` with the ``func`` constraints and the fan-out bound, on the
flow's estimated parasitics: setup +11.9 ps, hold +15.5 ps, worst slew
256 ps (64 ps below the 0.32 ns limit) and no net over 32 loads. That read
decided to let detailed routing go on.

The flow's own vectorless drop estimate at SS in the final report reads
50.1 mV on VDD and 48.8 mV on VSS (7.96% and 7.74% of 0.63 V, at 0.242 W;
7.44% and 7.17% in run flow-16); sign-off's drop on the workload is in run
signoff-05.

Sign-off run 03: whole run with --record on the routed database of run flow-16
===============================================================================

``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` in the clean clone of
run flow-16, after ``make views`` and with the views of that database
committed (commit 552060a, configuration of commit bb3b5e8). It is the first
whole ``signoff run`` in one call since run signoff-01. It took 1,331 s.
The clone had no ``../shared`` beside it, so ``lock`` was not applicable in
this run. Verdict::

   SIGNOFF FAIL rfmt (not signed off): 27 passed; failed: electrical, record;
   not applicable: lock, frozen, antenna, levels, faults

* electrical: ``slew/func/FF`` and ``slew/shift/FF``, 46 pins over; worst
  ``_097744_/A`` 0.3319 ns (at most 0.32). All 46 are loads of one net,
  ``net5650``, which ``place5651`` (BUFx10, LVT) drives into 125 gate inputs
  in a cluster of about 10 by 11 um of the dispatcher. The same pin reads
  0.3149 ns at SS and 0.3148 ns at TT. On the net, 63 to 81 fF of the load are
  pins and 14 fF wire. Swapping the driver to SLVT (same footprint, tried in
  a scratch timing session) lowered the driver's own slew but the worst load
  only to 0.3291 ns: the miss comes from the wire's resistance into that many
  pins, so the net needs its loads split. The flow's repair after global route
  judged the net on estimated parasitics with a 10% slew margin and left it.
* record: the pending row ``rfmt:record`` stood while the run wrote the record
  (16 figures to ``runs/signoff.csv``, not compared). The row is removed.

Passed, with the report's figures:

* rtl 6 of 6 (``u_writer.col_tready`` is paired now; run rtl-01), equiv,
  structure, crossings, size (83,627 synthesized cells), gatesim 24 of 24,
  bench 16 of 16 (``row_cycles`` 5.998), coverage, mutants, rebuilt 9 of 9.
* slack, 39 of 39. Setup in ``func``: SS +12.6 ps
  (``seq_lane[8]`` to ``u_dispatch.cg_scale[8]/D``), TT +221.8 ps, FF
  +277.5 ps. Hold: SS +35.3 ps, TT +17.8 ps (``scan_in[7]`` to a scan input),
  FF +7.3 ps (``heap_wdata[84]`` to ``u_heap1.u_macro/wdata_in[20]``). Shift
  setup +817.9 ps at SS. Recovery on ``core_rst_n`` +290.8 ps at SS.
* clocks: clock-pin slew 34.4 ps at TT (at most 60); port skew at SS 25.2 ps
  on ``core_clk`` (at most 50) and 20.9 ps on ``hclk``.
* power 98.68 mW at TT on the workload; ir VDD 2.014% (14.1 mV), VSS 1.897%,
  at the null store.
* drc, lvs, routing, placement, macros, grid, parasitics, corners, sdc,
  constrained, exceptions, goals (``row_cycles_times_lanes`` 11.996).

Figures line: die 38,236 um2, core 36,532 um2, cells 13,152 um2, wire
558,756 um, timed endpoints 63,674, 12 exceptions on 596 endpoints.

The project's scripts that ``make signoff`` ran after the command, on the
same database (the target ended with status 1 for the command's verdict; the
run took 1,894 s in all):

* check-xprop: XCHECK PASS on both runs.
* flow-check: check_floorplan PASS.
* check-scan: PASS, 16 chains, 15,192 scan flops, chains of 994 to 996 flops
  and chain 15 of 266 on ``hclk``, 199 s.
* check-clock-tree: ``core_clk`` at slow 256.7 to 318.0 ps (skew 61.3 ps),
  at fast 177.6 to 227.4 ps (skew 49.8 ps), over 14,940 sinks with the
  memories; ``hclk`` 132.9 to 163.4 ps at slow.
* check-gds-layers: 4,464,791 shapes on M1 to M7, none above M7.
* check-shares: M6 15.6%, M7 13.6% of tracks; SLVT 7.2% (6,206 of 86,421
  cells).
* check-views: PASS at SS, TT and FF; the parent's setup slack 167.8, 227.4
  and 260.2 ps, hold 47.3, 30.9 and 18.7 ps.

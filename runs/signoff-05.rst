Sign-off run 05: whole run with --record on the routed database of run flow-18
===============================================================================

``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` in the clean clone of
run flow-18, after ``make views`` and with the views of that database
committed (commit 09cdd3b, flow inputs of commit d259bf9), with the locked
limits beside the clone so that ``lock`` compared them. The stages were up to
date; only the GDS merge and the final picture were run again. The sign-off
command took 1,707 s and the whole target 2,488 s. Verdict::

   SIGNOFF FAIL rfmt (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, antenna, levels, faults, record

* electrical: every slew and capacitance item passes in both modes at SS, TT
  and FF. The worst slew is 0.2643 ns at SS, on the enable of a packer clock
  gate clone (0.2258 ns at FF, where run signoff-03 read 0.3319 ns). The
  only failing item is the pending row ``rfmt:electrical:slew/*/FF``, under
  which nothing fails any more; the row is removed.
* record: 16 figures written to ``runs/signoff.csv``, not compared (the run
  writes the record).

Passed, with the report's figures:

* lock 2 of 2, rebuilt 9 of 9, rtl 6 of 6, equiv 6 of 6, structure,
  crossings, size (83,627 synthesized cells), gatesim 24 of 24, bench 16 of
  16 (``row_cycles`` 5.998), coverage, mutants (one control survivor, the
  parser band bit argued in the bench guide), goals 2 of 2.
* slack, 39 of 39. Setup in ``func``: SS +29.1 ps
  (``u_dispatch.u_nulls.issue_buf`` to ``u_dispatch.u_feed.s1_string_null/D``),
  TT +207.0 ps, FF +265.9 ps. Hold: SS +34.8 ps, TT +20.3 ps (``scan_in[6]``
  to a scan input), FF +8.7 ps (``heap_wdata[43]`` to
  ``u_heap0.u_macro/wdata_in[43]``). Shift setup +816.1 ps at SS. Recovery
  on ``core_rst_n`` +315.1 ps at SS.
* clocks 16 of 16: clock-pin slew 36.8 ps at TT (at most 60); port skew at
  SS 26.3 ps on ``core_clk`` (at most 50) and 20.4 ps on ``hclk``; mean
  arrival of ``core_clk`` 254.8 ps at SS, 202.6 ps at TT, 175.6 ps at FF.
* power 98.78 mW at TT on the workload; ir VDD 2.012% (14.1 mV), VSS 1.894%
  (13.3 mV), both at the null store.
* placement, grid, macros, routing (0 router violations, 985,961 vias, wire
  573,672 um), drc (0 violations on 82 of 408 windows), lvs, parasitics,
  corners, exceptions, constrained, sdc.
* Cells: 87,561 placed, cell area 13,211 um2, 15,194 registers, utilisation
  50.3% of the core.

The project's scripts in the same target, all PASS:

* ``check-xprop`` on the RTL and the netlist; ``flow-check`` (floorplan and
  scan targets) with 0 misses.
* ``check-scan``: 16 chains, 15,192 scan flops, chains 0 to 14 of 994 to 996
  flops and chain 15 (``hclk``) of 266, shifted through in 352 s.
* ``check-clock-tree`` over all 14,940 ``core_clk`` sinks, memories included:
  SS latest 304.7 ps, earliest 245.8 ps, skew 58.9 ps; FF 217.5 ps,
  168.1 ps, 49.3 ps (limits 350 and 80 ps). ``hclk``: 163.6 ps and 29.7 ps at
  SS, 105.1 ps and 21.1 ps at FF.
* ``check-gds-layers``: 4,506,042 shapes on M1 to M7, none above.
* ``check-shares``: M6 15.6% and M7 13.6% of tracks (at most 25%), SLVT 7.1%
  (6,227 of 87,561 cells, at most 32%).
* ``check-views`` at SS, TT and FF, 0 misses.

The target ended with status 1, from the sign-off verdict alone.

Flow run 02: scan_en budget against hclk
========================================

The first placement of the full design (NUM_LANES = 3, 99,421 cells) ended
setup repair at -439 ps with a TNS of -6.5 us over 16,187 endpoints, every one
of them a scan enable pin. The flow constraints leave ``scan_en`` free, so that
repair sees the shift paths.

Cause
-----

``scan_en`` carried two input delays, 400 ps against ``core_clk`` and, with
``-add_delay``, 1000 ps against ``hclk`` for the chain 15 flops. A path that
starts at the ``hclk`` delay and ends at a ``core_clk`` flop is a crossing, so
the 1000 ps ``set_max_delay`` bound of the crossings applied to it. With
1000 ps of input delay already spent, no buffer tree could meet it::

   worst slack max -593.71
   repair_timing -repair_tns 100 -setup -skip_last_gasp -verbose
   ...  -512.860 |   -34262.9 | -7482702.0 |  16187 | u_packer.u_piece_fifo.g_entry\[4\].data\[79\]/SE
   worst slack max -439.24
   tns max -6537921.00

Fix
---

``scan_en`` now has one input delay, against ``core_clk`` (40% of its period
in each mode). Its paths to the ``hclk`` flops and clock gates are crossings
and keep the 1000 ps bound with the hold check dropped, which the shift mode
meets easily. The change is in ``constraints/rfmt_func.sdc`` and
``constraints/rfmt_shift.sdc``. The written SDCs of the earlier stages were
regenerated from the new file, and global placement was run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, flow SDC, slow (ps)
     - Setup TNS (ps)
     - Failing endpoints
   * - scan_en also against hclk
     - -439.6
     - -6,513,018
     - 16,187 (all SE)
   * - scan_en against core_clk only
     - +10.0
     - 0
     - 0

What was not checked
--------------------

The functional view of the failing run was not reported, since every
failing endpoint was a scan enable pin, which case analysis removes in
``func``.

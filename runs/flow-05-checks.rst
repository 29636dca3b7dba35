Flow run 05: project checks and CI
==================================

Two checks hold the flow to its targets. ``tests/flow/check_floorplan.py``
(``make flow-check``) reads a placed database and the flow settings and checks
utilization and aspect at the floorplan, the memory bands and orientations,
the channel blockages, the pin edges, the routing layers and the scan chains.
``flow/rfmt_ci_check.tcl`` (run by ``make flow-ci``) checks the timer warnings
in the flow logs, ``check_setup``, the memory placement, the supply
connections, ``check_power_grid`` on both nets and ``check_placement``. A
global placement is legalized in memory first, so that the last three see
cells on their rows. Both print one line per item and exit 1 on any miss.

Results on the placed design
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``make flow-check``
     - ``3_place.odb`` of run 04
     - PASS, 0 misses
   * - ``flow/rfmt_ci_check.tcl``
     - ``3_place.odb`` of run 04
     - PASS, 0 misses
   * - ``make flow-ci``
     - its own ``ci`` variant, global placement without timing
     - PASS for the CI check and for ``flow-check`` on ``3_3_place_gp.odb``
   * - ``signoff run signoff/rfmt.toml --early``
     - ``3_place.odb`` of run 04
     - SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc passed

``make flow-ci`` took 12 minutes 44 seconds with ``FLOW_CORES=4``, of which
global placement without timing took 158 seconds. The first CI run failed on
the grid, because ``check_power_grid`` on an unlegalized placement reports
every cell pin off its rail (PSM-0069); the in-memory legalization was added
for that. A run of the CI check on a placed database also found 22 open supply
pins, which run 04 describes.

Checks shown failing
--------------------

The floorplan check was run on a copy of ``3_place.odb`` in which
``u_bank_a1.u_macro`` was turned to MX (``make flow-check
FLOW_CHECK_ODB=<copy>``, exit 1)::

   MISS u_bank_a1 upright in the north band, flush with the core top: MX FIRM at 36.936 87.984
   MISS u_null_ram upright in the staging band: MY FIRM at 50.490 72.912
   MISS channel u_bank_a0|u_bank_a1 faced and blocked: 8.07 um
   check_floorplan: FAIL (3 misses)

The CI check was run on a copy of ``3_place.odb`` with ``u_heap0.u_macro``
turned to R90, one VDD pin disconnected and a scan flop added without a clock
(exit 1)::

   MISS check_setup clean: 6 lines
        Warning: There is 1 unclocked register/latch pin.
        Warning: There are 3 unconstrained endpoints.
   MISS memory u_bank_a1.u_macro legal: FIRM R0 inside 1 clear 0
   MISS memory u_bank_a2.u_macro legal: FIRM MY inside 1 clear 0
   MISS memory u_heap0.u_macro legal: FIRM R90 inside 1 clear 0
   MISS every supply pin connected: 3 open
   MISS placement legal: DPL-0033
   rfmt_ci_check: FAIL (6 misses)

The seven-metal kit check was shown failing on the stock platform, as
``runs/kit-check.rst`` records.

What was not checked
--------------------

The CI check reads timer warnings from the logs but does not yet tell an SDC
name that matches nothing from other STA warnings, so any STA warning fails it
(STA-1140, the memory views read once for each corner, aside). The scan chains
are traced for order, clock and edge, but no shift simulation has been run.

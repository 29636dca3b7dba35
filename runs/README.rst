Seram-RFMT runs
===============

Each row is a run that decided something. Figures come from the run's own
reports, and each record gives the commit that it ran on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``kit-check``
     - seven-metal platform
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flow-01-synthesis`` (3 lanes, 99,421 cells)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,317
   * - ``flow-02-scan-enable-budget`` (3 lanes)
     - global placement
     - -439.6, then +10.0
     - -6,513,018, then 0
     - 
     - 
     - 
     - 
   * - ``flow-03-place-two-lanes`` (2 lanes, 79,004 cells)
     - detailed placement
     - +80.1 (func, slow)
     - 0
     - -10.7 (fast, before hold repair)
     - none (no global route)
     - not run
     - 17,491
   * - ``flow-04-place-three-lanes`` (3 lanes, 104,726 cells synthesized)
     - detailed placement
     - +16.3 (func, slow)
     - 0
     - -13.8 (fast, before hold repair)
     - none (no global route)
     - not run
     - 
   * - ``flow-05-checks``
     - project checks, each seen to fail once
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flow-06-clock-tree`` (attempt 2c kept)
     - clock tree and timing repair
     - +3.6 (flow constraints, all corners)
     - 0
     - -55.3 (after 12,812 hold buffers)
     - 
     - 
     - 
   * - ``flow-07-route`` (first detailed route, stopped)
     - global route, then 3 detailed route iterations
     - 
     - 
     - 
     - 0
     - 17,380 after iteration 2
     - 
   * - ``flow-08-rebuild`` (clean rebuild by ``make signoff``, 15,999 s)
     - routed, filled, GDS
     - -85.8 (signoff, func, SS)
     - -3,430
     - -66.3 (signoff, func, FF)
     - 0
     - 0
     - 13,999
   * - ``signoff-01`` (whole run, both modes, three corners)
     - SIGNOFF FAIL, 7 passed, 10 open
     - -85.8
     - -3,430
     - -66.3
     - 
     - 
     - 
   * - ``flow-09-eco`` (stopped in detailed route, DRT-1231)
     - ECO repair and legalisation
     - -110.9 before (own extraction)
     - -6,490 before
     - -67.3 before, none within 10 ps after (estimated)
     - 
     - 
     - 
   * - ``scan-shift-01``
     - shift simulation on the placed and clock-tree databases, 16 chains
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``physical-checks-01``
     - clock, GDS layer and share checks, each seen to fail once
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``conversions-01`` (all FP32, INT32, DATE inputs, 0 mismatches)
     - numeric lane against C
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``bench-01-function``
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 

   * - ``bench-02-reset-mutants``
     - reset handshake check and the four survivors
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flow-11-hold-causes`` (flow-08 placement; attempt-4 tree)
     - clock tree and hold repair, scan restitch
     - +19.8 (flow constraints)
     - 0
     - +14.9 after 4,312 hold buffers (11,164 without restitch)
     - 
     - 
     - 
   * - ``flow-12-clock-tree-attempt4`` (flow-08 placement)
     - clock tree: trunk, H-tree to 16 taps, gates cloned at taps
     - +3.5 (flow constraints)
     - 0
     - -18.9 after 11,164 hold buffers
     - 
     - 
     - 
   * - ``flow-13-eco-retry`` (flow-08 database, stopped)
     - ECO detailed route, second attempt, DRT-1231 again
     - 
     - 
     - 
     - 
     - 799 after iteration 1
     - 
   * - ``flow-15-grid`` (flow-08 placement, grid variants)
     - static drop per grid variant on the placed design
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``views-01`` (flow-08 database)
     - hand-off views, parent check
     - 
     - 
     - -16.4 (parent, SS, scan_in[0])
     - 
     - 
     - 
   * - ``flow-10-rebuild`` (reset gating, writer select, H-tree)
     - routed, filled, GDS
     - +3.6 (flow, global route)
     - 0
     - -12.9 (flow, global route, at the hold cap)
     - 0
     - 0
     - 13,875
   * - ``rtl-01-state-encoding`` (synthesis of d76e8ac)
     - synthesis without FSM recoding; rtl check 6 of 6 on the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flow-16-rebuild`` (packed acc_byte, -nofsm, scan restitch; clean clone of d76e8ac)
     - routed, filled, GDS, 86,421 cells, 7,814 repair buffers
     - +12.6 (sign-off, signoff-03)
     - 0
     - +7.3 (sign-off, signoff-03)
     - 0
     - 0
     - 13,152
   * - ``signoff-03`` (whole run with --record on flow-16)
     - SIGNOFF FAIL: electrical (one net at FF), record (stale row)
     - +12.6
     - 0
     - +7.3
     - 
     - 0
     - 13,152
   * - ``flow-17-eco-slew`` (ECO on flow-16, not finished)
     - one buffer; detailed route left 39 shorts after two DRT-1231 retries
     - 
     - 
     - 
     - 
     - 39
     - 
   * - ``signoff-04`` (whole run on flow-16, slew miss pending)
     - SIGNOFF OPEN: electrical; second build equal through placement
     - +12.6
     - 0
     - +7.3
     - 
     - 0
     - 13,152
   * - ``flow-18-fanout-bound`` (fan-out bound 32, slew margin 20%; clean clone of d259bf9)
     - routed GDS, 0 routing violations, 87,561 cells
     - +29.1 (sign-off, signoff-05)
     - 0
     - +8.7 (sign-off, signoff-05)
     - 0
     - 0
     - 13,211
   * - ``signoff-05`` (whole run with --record on flow-18)
     - SIGNOFF FAIL: only the stale electrical row; every slew item passes
     - +29.1
     - 0
     - +8.7
     - 
     - 0
     - 13,211
   * - ``release-01`` (--release on flow-18, commit 48245b7)
     - SIGNOFF PASS, 30 checks; release 1.0
     - +29.1
     - 0
     - +8.7
     - 
     - 0
     - 13,211
   * - ``flow-19`` (clean clone of 3ac66f6: GDS and SPEF without dates, sorted derates)
     - routed GDS, 0 routing violations; layout, netlist and GDS equal to flow-18's
     - +29.1 (sign-off, signoff-06)
     - 0
     - +8.7 (sign-off, signoff-06)
     - 0
     - 0
     - 13,211
   * - ``signoff-06`` (whole run with --record on flow-19, commit 4a1e71c)
     - SIGNOFF PASS, 29 checks; record unchanged
     - +29.1
     - 0
     - +8.7
     - 
     - 0
     - 13,211
   * - ``release-02`` (--release on flow-19, commit 4a1e71c)
     - SIGNOFF PASS, 30 checks; release 1.1
     - +29.1
     - 0
     - +8.7
     - 
     - 0
     - 13,211
   * - ``bench-03-regs-units``
     - register file unit benches, partly sampled hresetn (14,976 cases)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flow-20`` (clean build, commit aa5b386 to 8d649ad; final database without stored pin access)
     - GDS; 16 of 16 hand-off files repeat
     - +29.1
     - 0
     - +8.7
     - 
     - 0
     - 13,211
   * - ``signoff-07`` (whole run with --record on flow-20, commit 8d649ad)
     - SIGNOFF PASS, 29 checks; record unchanged
     - +29.1
     - 0
     - +8.7
     - 
     - 0
     - 13,211
   * - ``release-03`` (--release on flow-20, commit 8d649ad)
     - SIGNOFF PASS, 30 checks; release 1.2
     - +29.1
     - 0
     - +8.7
     - 
     - 0
     - 13,211
   * - ``bench-04-nan`` (NaN patch: model, bench, FP32 conversions)
     - 98 model tests, bench and lane bench pass; 2^32 FP32 inputs, 0 mismatches
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``eco-01`` (NaN ECO on flow-20's database; attempt 1 stopped on DRT-1231)
     - GDS; 5 cells added, 2 removed, 2,569 nets rerouted, 0 routing violations
     - +30.1
     - 0
     - +7.9
     - 
     - 0
     - 13,212
   * - ``signoff-08`` (whole ECO run with --record, commit 02fd3af)
     - SIGNOFF PASS, 30 checks
     - +30.1
     - 0
     - +7.9
     - 
     - 0
     - 13,212
   * - ``release-04`` (--release of the ECO configuration, commit eb50716)
     - SIGNOFF PASS, 31 checks; release 1.3
     - +30.1
     - 0
     - +7.9
     - 
     - 0
     - 13,212
   * - ``bench-05-crossings`` (four bench tests, RTL of 54a5817 and mended)
     - each test fails on the old RTL and passes on the mended; 12 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flow-21`` (new implementation of the mended sources, commit 8717d81)
     - GDS; 0 routing violations, 87,363 placed cells; slack of signoff-09
     - +47.3
     - 0
     - +7.6
     - 0
     - 0
     - 13,218
   * - ``signoff-09`` (whole run with --record, commit e8b68bc)
     - SIGNOFF PASS, 29 checks; project scripts pass
     - +47.3
     - 0
     - +7.6
     - 
     - 0
     - 13,218
   * - ``release-05`` (--release, commit 3aadfac; CI rehearsal)
     - SIGNOFF PASS, 30 checks; release 1.4; CI 9 of 9 in 965 s; clean
       ``make signoff`` in 7,415 s, 16 of 16 files equal
     - +47.3
     - 0
     - +7.6
     - 
     - 0
     - 13,218
   * - ``bench-06-enable-clear`` (``enable_clear``, RTL of 3aadfac and mended)
     - the test fails on the old RTL with seeds 1 to 10 and passes on the
       mended; 12 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``flow-22`` (new implementation with the writer's configuration stage, commit 80392b8)
     - GDS; 0 routing violations, 87,343 placed cells; slack of signoff-10
     - +24.3
     - 0
     - +8.4
     - 0
     - 0
     - 13,204
   * - ``signoff-10`` (``make signoff`` with --record, commit 572104f)
     - SIGNOFF PASS, 29 checks; project scripts pass
     - +24.3
     - 0
     - +8.4
     - 
     - 0
     - 13,204
   * - ``release-06`` (--release, commit 15aeb20; CI rehearsal)
     - SIGNOFF PASS, 30 checks; release 1.5; CI 9 of 9 in 912 s; clean
       ``make signoff`` in 7,545 s, 16 of 16 files equal
     - +24.3
     - 0
     - +8.4
     - 
     - 0
     - 13,204
   * - ``bench-07-drop-reference`` (``drop_reference``, planted fault, commit 663eff1)
     - the malformed run fails on the fault with seeds 1 to 10 and passes on
       the RTL; 12 runs pass; CI rehearsal 10 of 10 in 975 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff-11`` (clean ``make signoff``, commit 663eff1)
     - SIGNOFF PASS, 30 checks (faults applies); project scripts pass; 16 of
       16 files equal the manifest of flow-22; 7,408 s
     - +24.3
     - 0
     - +8.4
     - 
     - 0
     - 13,204

Slack is for ``core_clk`` at the slow corner with ideal clocks, 30 ps of
uncertainty and 5% derates, unless the row says otherwise. Hold is at the
fast corner. ``rfmt_place.png`` is the layout of run ``flow-03``, and
``rfmt_final.png``, ``rfmt_units.png``, ``rfmt_clock.png``,
``rfmt_power.png`` and ``rfmt_congestion.png`` are of run ``flow-22``
(``make final`` and ``make pictures``). ``rfmt_eco_final.png`` is the routed
layout of the ECO of run ``eco-01``. The pictures of earlier runs that their
records name are replaced by these.
``signoff.csv`` is written by ``signoff run signoff/rfmt.toml --record``
(run ``signoff-10`` for ``rfmt``) and read by the ``record`` check of later
runs. Its ``rfmt_eco`` rows are those of run ``signoff-08``.

Run signoff-07: whole sign-off of run flow-20
=============================================

``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` in the clone of run
flow-20 at commit 8d649ad (clean working tree), 4,182 s in all. The stages
through routing were up to date. The finishing stage, its GDS date and
pin-access steps, and the views ran first (all 9 committed views equal the
rebuilt ones), then the sign-off run. Verdict::

   SIGNOFF PASS rfmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable when the run writes the record. The
``runs/signoff.csv`` that it wrote equals the committed one, and every figure
in ``report.json`` equals run signoff-06's, apart from the bench's simulation
time (8.0 s against 5.3 s): setup +29.1 ps (func, SS), hold +8.7 ps (FF),
98.78 mW, IR drop 2.012%, 0 router and DRC violations, 83,627 synthesized
and 87,561 placed cells, cell area 13,211 um2, 63,660 timed endpoints.

The project's scripts in ``make signoff`` all passed: four-state reset
check, floorplan and scan target check, scan shift (16 chains, 15,192 scan
flops), clock tree at slow and fast, GDS layers, grid and SLVT shares, and
the hand-off views at SS, TT and FF.

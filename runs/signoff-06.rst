Run signoff-06: whole sign-off of run flow-19
=============================================

``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` in the clone of run
flow-19 at commit 4a1e71c (clean working tree), 2,247 s; the stages and the
views were up to date. Verdict::

   SIGNOFF PASS rfmt: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable when the run writes the record. The
``runs/signoff.csv`` that it wrote equals the committed one (no change in
the working tree), so every recorded figure equals run signoff-05's:
setup +29.1 ps (func, SS), hold +8.7 ps (FF), 98.78 mW, 83,627 synthesized
cells, cell area 13,211 um2, 63,660 timed endpoints.

The project's scripts in ``make signoff`` all passed: four-state reset
check, floorplan and scan target check, scan shift (16 chains, 15,192 scan
flops), clock tree at slow and fast, GDS layers, grid and SLVT shares, and
the hand-off views at SS, TT and FF.

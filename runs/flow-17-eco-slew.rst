Flow run 17: routed ECO for the slew miss of run flow-16 (not routed clean)
===========================================================================

Run signoff-03 failed ``electrical`` on one net: ``net5650``, a BUFx10 into
125 gate inputs of the dispatcher, 0.3319 ns of slew at FF against 0.32. This
run tried the routed ECO of ``mk/eco.mk`` on it, in a scratch clone of commit
552060a with copies of run flow-16's ``6_1_fill.odb`` and constraints, on
fourteen threads::

    make eco-extract eco-repair FLOW_CORES=14 ECO_SLEW_MARGIN=3 ECO_HOLD_MARGIN=0

The slew margin was lowered from 10% to 3% and the hold margin from 10 to
0 ps, so that the repair would touch only what sign-off misses: run flow-16
repaired hold with 15 ps of margin before routing, and sign-off read hold at
+7.3 ps.

Repair
------

On the extracted parasitics the worst load read 0.3344 ns before the change.
``repair_design`` found one slew violation and inserted one buffer in one
net; the setup sizing found only the two flow-only endpoints at
``csv_tvalid`` and ``col_tready`` (run flow-16) and changed nothing; hold
found no violation. The slew report after the change listed no pin. One new
cell was legalized (1.5 um of displacement) and two nets lost their wires.

Detailed route
--------------

* Attempt 1 stopped in the 0th iteration with DRT-1231 on
  ``g_lane[0].u_num_lane.binary_s5[11]/SE``, a scan flop of a numeric lane far
  from the change. The retry stripped the five nets on that flop, the clock
  leaf among them.
* Attempt 2 stopped the same way on
  ``u_packer.u_piece_fifo.g_entry[3].data[26]/SE``, in the packer.
* Attempt 3 passed. Its iterations read 153, 48, 40 and then 39 violations
  for 60 more iterations, and the route ended with 39 shorts on M2 and M3.

The shorts lie on the split net and the new net (17 of them), and on the nets
that the retries had stripped (the clock leaf ``clk_leaf979_net``, the scan
enable branch ``net7624`` and the data nets of the first flop). The router
could not reroute those nets between the fixed wires of their neighbours.
The ECO took 55 minutes from extraction to the end of the route, most of it in
the three pin-access and 0th-iteration passes. The result was not finished to
a GDS and not signed off.

Conclusion
----------

The failing pins are scan-enable pins of untouched flops far from the change,
so the incremental route itself, not the change, loses their access points.
Stripping their nets lets the route pass but leaves shorts. Two courses
remain, neither tried yet: route the change with every signal wire destroyed
and the global-route guides kept (a full detailed route, about an hour at
this size), or repair the cause in the flow so that no ECO is needed: the
net was judged after global route on estimated parasitics with a 10% slew
margin, and a fan-out bound in the flow's constraints would split such nets
before routing. The ECO is still not part of ``make signoff``; the rows
``eco_route`` and ``rfmt:electrical:slew/*/FF`` stand in ``signoff/pending``.

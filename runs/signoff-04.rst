Sign-off run 04: whole run on run flow-16 with the slew miss pending
=====================================================================

``make signoff FLOW_CORES=14`` in the clone of run flow-16 at commit 13c6637
(the stages were up to date; only the GDS merge was run again), with
``../shared`` present so that ``lock`` compared the limits. The run took
1,504 s for the command. Verdict::

   SIGNOFF OPEN rfmt (not signed off): 29 passed; open: electrical;
   not applicable: frozen, antenna, levels, faults

* lock 2 of 2, rebuilt 9 of 9, record 18 of 18 (the figures are within 2% of
  ``runs/signoff.csv`` from run signoff-03), rtl 6 of 6, slack 39 of 39,
  clocks 16 of 16, ir 2 of 2, drc, lvs, gatesim 24 of 24, mutants, bench.
* electrical stays open on the pending row ``rfmt:electrical:slew/*/FF``:
  the same 46 loads of ``net5650`` at 0.3319 ns at FF (run signoff-03).

Worst setup path in ``func`` at SS, as in run signoff-03: ``seq_lane[8]`` to
``u_dispatch.cg_scale[8]/D``, +12.6 ps. Worst hold at FF: ``heap_wdata[84]``
to ``u_heap1.u_macro/wdata_in[20]``, +7.3 ps.

``release/manifest.rst`` was written from this clone's build after the run
(``make manifest MANIFEST_RUN=flow-16``).

Second build for the sums
-------------------------

A second clean clone of commit 552060a (flow inputs equal to d76e8ac) ran
``make final FLOW_CORES=14`` at lower priority beside the runs above. Its
synthesized netlist and its databases after synthesis, floorplan, global
placement and detailed placement (``1_2_yosys.v``, ``1_synth.odb``,
``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb``) have the same
SHA-256 as run flow-16's, although the two clones lay in different folders.
The build had reached detailed routing when the session ended, so the
routed database, GDS and views were not compared: the repeat of the
manifest's sums is shown through placement only.

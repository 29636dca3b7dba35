Release run 01: release 1.0 on commit 48245b7
=============================================

``signoff run signoff/rfmt.toml --release`` in the clone of run flow-18, at
commit 48245b7 (clean working tree), with the locked limits beside the clone.
The sequence from the clean checkout was:

1. ``make final FLOW_CORES=14`` on a clean clone of commit d259bf9 (run
   flow-18, 2 h 13 min).
2. ``make -j6 views``; the rebuilt Liberty and SDC views were committed
   (commit 09cdd3b; the abstract was unchanged).
3. ``make signoff FLOW_CORES=14 SIGNOFF_ARGS=--record`` (run signoff-05,
   2,488 s; the stages were up to date). It wrote ``runs/signoff.csv``, and
   its only failing item was the electrical pending row, under which nothing
   failed any more.
4. ``runs/signoff.csv`` committed and the row removed (commit 48245b7).
5. The release run, 1,709 s. Verdict::

      SIGNOFF PASS rfmt: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``release`` true and nothing left out. Every check that
applies passed: lock 2 of 2, rebuilt 9 of 9, record 18 of 18 (the figures
against ``runs/signoff.csv``), electrical 13 of 13, slack 39 of 39, clocks
16 of 16, ir 2 of 2, rtl 6 of 6, gatesim 24 of 24, drc, lvs, routing,
mutants, bench and the rest. Its figures equal those of run signoff-05: setup
+29.1 ps (func, SS), hold +8.7 ps (FF), 98.78 mW, 2.012% drop, 87,561 placed
cells.

Not applicable, with the command's reasons: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no
macro is a hardened block), ``faults`` (no ``[[fault]]`` is listed).

The project's own pending rows stay open and are not sign-off checks:
``placed_cells`` (size against the plan's estimate), ``eco_route`` (the
routed ECO, three attempts) and ``reset_partial_sample`` (design review R17).

Release 1.0 is commit 48245b7. ``release/manifest.rst`` lists the hand-off
files of this build with their SHA-256 at that commit.

Second build for the sums
-------------------------

A second clean clone of commit d259bf9 ran ``make final FLOW_CORES=14`` at
lower priority beside the sign-off and release runs. Its synthesized netlist
and its databases after synthesis, floorplan, global placement, resizing,
detailed placement, the clock tree and global route (``1_2_yosys.v``,
``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``,
``3_4_place_resized.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``)
have the same SHA-256 as run flow-18's, and so do the routed databases
(``5_route.odb``, ``6_final.odb``) and the final netlist ``6_final.v``. The run
took 3 h 12 min at low priority.

``make -j6 views`` and ``make manifest`` in the second clone, compared with
``release/manifest.rst`` (16 files): 10 files have the same SHA-256 (the
database, both netlists, the three boundary SDC files, the abstract and the
three Liberty models). 6 do not, and none differs in content:

* ``6_final.gds``: 942 bytes differ, all in the date fields of the library
  and structure headers (BGNLIB, BGNSTR); with those fields zeroed the two
  files are equal (a short Python reader of the GDS records, run by hand).
* the three SPEF files: only the ``*DATE`` line differs.
* ``rfmt_func.sdc`` and ``rfmt_shift.sdc``: the same lines, with the two
  ``set_timing_derate`` lines of the 256x64 memory written in another place
  (4 lines moved); the writer's order of library cells is not fixed.

So the sums of the manifest repeat for 10 of the 16 hand-off files; the other
6 repeat in content only. Making them repeat byte for byte needs the GDS
written without dates, the SPEF date fixed and the derate lines sorted, which
this release does not do.

CI rehearsal
------------

``HOME= bash .ci/run`` on a clean clone of commit 70a67cd (the release record
before this section), at low priority beside the second build: 6 steps
passed, 0 failed (install, model, signoff-function, xprop, flow 1,370 s,
signoff-early).

Run flow-19: clean rebuild of commit 3ac66f6 for repeatable hand-off files
=========================================================================

``make final FLOW_CORES=14`` on a clean clone of commit 3ac66f6, which adds
three steps after the layout and changes nothing before it: the GDS header
dates are cleared after the flow's stream-out (``flow/rfmt_gds_dates.py``),
each SPEF is written with ``*DATE "not recorded"``, and the memories'
library-cell derate lines in the mode SDC are sorted. The flow's inputs are
those of runs flow-18 and the second build of release-01 (commit d259bf9).
Wall time 2 h 23 min (the flow's own stage times sum to 8,510 s); peak memory
16.4 GB. The clone was then fast-forwarded to commit 4a1e71c (the views
recommitted with the sorted derate lines, and the integration notes), and
``make -j6 views`` rebuilt the views: all 9 equal those committed under
``views/``.

Against the earlier builds
--------------------------

SHA-256 of the stage results, compared with run flow-18 (clone of 48245b7)
and the second build of release-01 (clone of d259bf9):

* ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
  ``3_3_place_gp.odb``, ``3_4_place_resized.odb``, ``3_place.odb`` and
  ``4_cts.odb``: the same.
* ``5_1_grt.odb`` and every database after it (``5_route.odb``,
  ``6_final.odb``): 255, 249 and 249 bytes differ, at equal size. The stage log
  of ``5_1_grt`` (apart from times and paths), the route guides, the
  detailed router's log (violation count at every step), the final DEF
  ``6_final.def``, the final netlist ``6_final.v`` and the GDS are the same
  byte for byte. The first difference lies in the lists that group a
  master's access points by pin-access pattern: the same access point
  numbers in groups of 6 and 8 in one build and of 8 and 6 in the other.
  The global-route stage runs ``pin_access`` first, on 14 threads. A dump of
  every instance's pin-access index and preferred access points from both
  final databases (223,582 instances) is the same. So the layout repeats;
  the stored grouping of the pin-access analysis does not, and this run's
  database does not repeat run flow-18's byte for byte. Runs flow-18 and
  the second build of release-01 agreed on it, so the grouping changed in
  one of three builds.

``make manifest MANIFEST_RUN=flow-19`` at commit 4a1e71c wrote
``release/manifest.rst``. ``make compare-manifests`` against the manifest of
the second build of release-01 (its GDS dates cleared and its views rebuilt
with the steps of commit 3ac66f6)::

   MISS database                         172,985,578 / 172,985,578 bytes  979d573521ed105c / 39b12425e4cf1b30
   compare_manifests: FAIL, 1 of 16 items differ

The other 15 files (GDS, both netlists, three SPEF, two mode SDC, three
boundary SDC, the abstract and three Liberty models) have the same size and
SHA-256. The three SPEF files are now equal to one another as well, since the
kit's one extraction model gives the same values at every corner.

Reproduce::

   make final FLOW_CORES=14
   make -j6 views
   make manifest MANIFEST_RUN=flow-19 MANIFEST_OUT=build/manifest.rst
   make compare-manifests MANIFEST_SECOND=build/manifest.rst
